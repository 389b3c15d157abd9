# Wire buffers of design repair and the chains they form, in one stage database
# A wire buffer is a BUF* instance that repair_design named wireN. A chain starts at a wire buffer
# driven by anything else and goes on while a wire buffer drives exactly one load, itself a wire
# buffer. The report gives the count of chains by length, the driver cells of the chains of five or
# more, and the stage's setup slack, area and slew and load violators with placement parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHAIN_ODB) $::env(CHAIN_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
proc is_wirebuf {inst} {
  if {$inst eq "NULL"} { return 0 }
  return [expr {[string match "BUF*" [[$inst getMaster] getName]] && [regexp {(^|/)wire[0-9]+$} [$inst getName]]}]
}
proc out_net {inst} {
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }
  return NULL
}
proc in_driver {inst} {
  foreach it [$inst getITerms] {
    if {[$it isInputSignal]} {
      set n [$it getNet]
      if {$n eq "NULL"} { return NULL }
      foreach d [$n getITerms] { if {[$d isOutputSignal]} { return [$d getInst] } }
      return NULL
    }
  }
  return NULL
}
set nwire 0
set bufs 0
array set hist {}
array set drv {}
foreach inst [$block getInsts] {
  if {[string match "BUF*" [[$inst getMaster] getName]]} { incr bufs }
  if {![is_wirebuf $inst]} continue
  incr nwire
  set d [in_driver $inst]
  if {[is_wirebuf $d]} continue
  # chain head: follow single wire-buffer loads
  set len 1
  set cur $inst
  while 1 {
    set n [out_net $cur]
    if {$n eq "NULL"} break
    set next NULL
    set cnt 0
    foreach it [$n getITerms] { if {[$it isInputSignal]} { incr cnt; set next [$it getInst] } }
    if {$cnt != 1 || ![is_wirebuf $next]} break
    incr len
    set cur $next
  }
  set k [expr {$len >= 5 ? "5+" : $len}]
  if {![info exists hist($k)]} { set hist($k) 0 }
  incr hist($k)
  if {$len >= 5 && $d ne "NULL"} {
    regsub {_ASAP7.*} [[$d getMaster] getName] {} m
    if {![info exists drv($m)]} { set drv($m) 0 }
    incr drv($m)
  }
}
puts "CHAIN buffers $bufs wire_buffers $nwire"
foreach k [lsort [array names hist]] { puts "CHAIN length $k: $hist($k)" }
foreach {m c} [lsort -stride 2 -integer -index 1 -decreasing [array get drv]] { puts "CHAIN long-chain driver $m $c" }
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -violators -format end
