# late bank clock: the first bank driver is moved from its early tap to a register leaf net
read_db $::env(BANK_GOOD_DB)
set block [ord::get_db_block]
set driver [$block findInst bank_clock_driver_0]
if {$driver eq "NULL"} {
  puts "bank_hold_bad: no bank clock driver"
  exit 1
}
set leaf ""
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set input [$driver findITerm A]
$input disconnect
$input connect $leaf
write_db $::env(BANK_BAD_DB)
