# cell and flop-type counts of one stage's database
# Fails on a flop that has no scan version, an SLVT register or clock gate, or a cell off the
# approved list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CELL_REPORT_ODB) 1_synth.sdc

set approved_file [open $::env(CELL_LIST_DIR)/approved_cells.txt]
set approved [split [string trim [read $approved_file]] "\n"]
close $approved_file
foreach name $approved { dict set on_list $name 1 }

set cells 0
set area 0.0
set macros {}
set registers {}
set threshold {L 0 R 0 SL 0}
set physical 0
set off_list {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr threshold $flavour }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} { dict incr registers $name }
  if {![dict exists $on_list $name]} { lappend off_list "[$inst getName] $name" }
}

set report [open $::env(CELL_REPORT_OUT) w]
proc say {channel text} {
  puts $channel $text
  puts $text
}
say $report "stage $::env(CELL_REPORT_ODB)"
say $report [format "cells %d (%.1f um2), tap and filler %d" $cells $area $physical]
dict for {name count} $macros { say $report "macro $name $count" }
dict for {flavour count} $threshold {
  say $report [format "threshold %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
set failures {}
foreach name [lsort [dict keys $registers]] {
  say $report "register $name [dict get $registers $name]"
  if {[string match *_SL $name]} { lappend failures "$name is an SLVT register" }
  if {[regexp {^(DFF|SDF)} $name] && ![regexp {^(DFFHQNx[123]|SDFHx[1-4])_} $name]} {
    lappend failures "$name has no scan version or the wrong edge"
  }
}
foreach entry [lrange $off_list 0 19] { lappend failures "off the list: $entry" }
if {[llength $off_list] > 20} { lappend failures "[expr {[llength $off_list] - 20}] more off the list" }
foreach failure $failures { say $report "FAIL $failure" }
say $report [expr {[llength $failures] ? "cell report: FAIL" : "cell report: pass"}]
close $report
if {[llength $failures]} { exit 1 }
