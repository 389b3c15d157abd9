# broken chain: the scan input of flop 101 of chain 5 is taken from flop 99, so flop 100 drops out
read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]

set handle [open $::env(SCAN_CHAIN_FILE)]
set order [dict create]
foreach line [split [read $handle] "\n"] {
  set words [split $line " "]
  if {[lindex $words 0] eq "flop" && [lindex $words 1] == 5} {
    dict set order [lindex $words 2] [lindex $words 3]
  }
}
close $handle

set before [$block findInst [dict get $order 99]]
set after [$block findInst [dict get $order 101]]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$before findITerm QN] getNet]
write_verilog $::env(SCAN_NETLIST_OUT)
