# scan enable and test mode
# The functional constraints hold scan_en at 0, so repair would leave its 16,000 loads on one net,
# and repair after global routing then stalled on it. It is freed here so that it gets a buffer tree.
# test_mode is held the same way in both modes, so the port buffering skipped it and no repair
# touched its net, which trial 18b's sign-off found at 440 ps at the port and 610 ps at its loads.
unset_case_analysis [get_ports {scan_en test_mode}]

# bank input drivers
# Each write data bit drives the same pin on two stacked banks 47 um apart, from an INVxp67 that
# synthesis leaves there. Repair buffered such nets instead of sizing the driver, two or three buffers
# each, and the buffers filled the 10 um beside the banks' pin edges to 90%, where the detailed route
# of trial 15 kept most of its violations. Each driver of a bank input is sized up here, within its
# own family and threshold voltage, until every bank pin on its net sees at most 120 ps at the slow
# corner (the banks allow 227 ps), so that repair finds nothing to buffer there.
estimate_parasitics -placement
set bank_slew_target 120.0
set block [ord::get_db_block]
set dont_use_patterns [lmap name $::env(DONT_USE_CELLS) { string map {* .*} "^$name\$" }]

proc ::ixia_bank_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set sized 0
set unmet 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver NULL
  set banks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { incr banks }
  }
  if {$banks == 0 || $driver eq "NULL" || [[$driver getMaster] isBlock]} continue
  set slew [::ixia_bank_slew $net]
  if {$slew <= $bank_slew_target} continue

  set master [[$driver getMaster] getName]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} continue
  set sizes {}
  foreach cell [get_lib_cells "*/${family}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
    if {[lsearch -regexp $dont_use_patterns $name] >= 0} continue
    lappend sizes [list [get_property $cell area] $name]
  }
  set area [get_property [lindex [get_lib_cells "*/$master"] 0] area]
  foreach size [lsort -real -index 0 $sizes] {
    lassign $size size_area name
    if {$size_area <= $area} continue
    replace_cell [get_cells [$driver getName]] $name
    set slew [::ixia_bank_slew $net]
    if {$slew <= $bank_slew_target} break
  }
  if {$slew > $bank_slew_target} { incr unmet }
  incr sized
}
puts "resize: $sized bank input drivers sized up, $unmet still over [format %.0f $bank_slew_target] ps"
