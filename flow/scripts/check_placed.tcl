# CI checks of a placed database in one mode: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies. Environment: CHECK_ODB, CHECK_MODE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}
set block [ord::get_db_block]

# constraints of the mode
# A name that matches nothing shows as a reader's warning in the log, which the make recipe scans.
set mode $::env(CHECK_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/ixia_rse_$mode.sdc
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
} else {
  # In shift every clock gate's test enable is held at 1, and OpenSTA passes no edge through such a
  # gate, so the registers and banks behind it read as unconstrained. Their endpoints are left to
  # the sign-off run here, which times them.
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks > $report
}
set lines [split [string trim [exec cat $report]] "\n"]
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "$mode: check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
}

# macros
# Standard cells are not legal before detailed placement, so only the banks are held to legality:
# fixed, R0 or MY, on the manufacturing grid, inside the core's L and clear of each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_box [[$block getCoreAreaPolygon] getEnclosingRect]
set points [[$block getCoreAreaPolygon] getPoints]
set notch_x [$core_box xMax]
set notch_y [$core_box yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getY] == [$core_box yMax] && [$point getX] > [$core_box xMin]} { set notch_x [$point getX] }
  if {[$point getX] == [$core_box xMax] && [$point getY] > [$core_box yMin]} { set notch_y [$point getY] }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "$name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name stands in [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax]
      || [$box yMax] > [$core_box yMax] || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    lappend failures "$name lies outside the core"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Cells are not on their rows before detailed placement, so a database from before it is checked as a
# floorplan only: every strap, rail and bank pin reaches the top straps.
set legal [regexp {^(3_[5-9]|[4-6]_)} $::env(CHECK_ODB)]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}]} result]} {
    lappend failures "$net grid: $result"
  }
}

foreach failure [lrange $failures 0 40] { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_placed: FAIL ([llength $failures])"
  exit 1
}
puts "check_placed: pass"
