# CI checks of a placed database in one mode: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies. Environment: CHECK_ODB, CHECK_MODE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# constraints of the mode
# A name that matches nothing shows as a reader's warning in the log, which the make recipe scans.
set mode $::env(CHECK_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/ixia_rse_$mode.sdc
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set lines [split [string trim [exec cat $report]] "\n"]
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "$mode: check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
}

# macros
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "[$inst getName] stands in [$inst getOrient]"
  }
}
set placement [check_placement -verbose]
if {$placement != 0} { lappend failures "check_placement finds $placement cells out of place" }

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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend failures "$net grid: $result"
  }
}

foreach failure [lrange $failures 0 40] { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_placed: FAIL ([llength $failures])"
  exit 1
}
puts "check_placed: pass"
