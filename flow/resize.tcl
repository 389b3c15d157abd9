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

# weak drivers of long nets
# repair_design splits a long wire into segments whose length it computes from the resistance of the
# net's original driver, and it keeps that resistance for every later segment although each is driven
# by the repeater before it. A weak driver (OAI211xp5, NAND2xp5, NOR4xp25 and the like) thus gets
# chains of BUFx2 a few micrometres apart: in trial 21, 594 chains of five or more, nearly all on such
# drivers. Each driver whose net reaches more than 150 ps at the slow corner on a net of 20 um or more
# is sized up first within its family and threshold voltage. One whose net is still over at the
# largest size keeps its own size and gets a BUFx4f of its own threshold voltage beside it, which
# takes over the net's loads, so that the repair spaces its repeaters for a strong driver
# (insert_buffer makes the names unique with a number). The slews come from the placement estimate
# above, which sizing leaves valid since it changes no wire.
set weak_slew_limit 150.0
set weak_length_um 20.0
set dbu [$block getDbUnitsPerMicron]

proc ::ixia_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc ::ixia_net_length {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

set weak_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver NULL
  set clock_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_load 1 }
  }
  if {$driver eq "NULL" || $clock_load || [[[$driver getInst] getMaster] isBlock]} continue
  if {[llength [$net getBTerms]] > 0} continue
  if {[::ixia_net_length $net $dbu] < $weak_length_um} continue
  if {[::ixia_net_slew $net] <= $weak_slew_limit} continue
  lappend weak_nets $net
}

set weak_sized 0
set weak_buffer {}
foreach net $weak_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} continue
  set sizes {}
  foreach cell [get_lib_cells "*/${family}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
    if {[lsearch -regexp $dont_use_patterns $name] >= 0} continue
    lappend sizes [list [get_property $cell area] $name]
  }
  set area [get_property [lindex [get_lib_cells "*/$master"] 0] area]
  set slew [::ixia_net_slew $net]
  foreach size [lsort -real -index 0 $sizes] {
    lassign $size size_area name
    if {$size_area <= $area} continue
    replace_cell [get_cells [$inst getName]] $name
    incr weak_sized
    set slew [::ixia_net_slew $net]
    if {$slew <= $weak_slew_limit} break
  }
  if {$slew <= $weak_slew_limit} continue
  if {[string match "BUF*" $family]} continue
  # sizing alone did not serve: the driver keeps its own size and the buffer drives the net
  replace_cell [get_cells [$inst getName]] $master
  lappend weak_buffer [list $driver $vt]
}

# insert_buffer refuses to run after replace_cell until the parasitics are estimated again (EST-0104).
estimate_parasitics -placement
set weak_buffered 0
foreach item $weak_buffer {
  lassign $item driver vt
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set driver_pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net [get_nets -of_objects $driver_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name "weak_drv_buf_$weak_buffered" -net_name "weak_drv_net_$weak_buffered"
  incr weak_buffered
}
puts "resize: [llength $weak_nets] nets over [format %.0f $weak_slew_limit] ps on weak drivers,\
  $weak_sized sizing steps, $weak_buffered drivers given a BUFx4f"
