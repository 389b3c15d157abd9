proc skew_fail {message} {
  puts "CLOCK SKEW FAIL: $message"
  exit 1
}

if {![info exists ::env(SKEW_DB)]} {
  skew_fail "SKEW_DB is not set"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir [expr {[info exists ::env(SKEW_LIB_DIR)] ? $::env(SKEW_LIB_DIR) : "$root/build/flow/lib"}]
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "$root/constraints/ixia_rse_func.sdc"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set skew_limit 40.0
set insertion_limit 350.0

# slow corner only
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_*.lib*]
if {[llength $libraries] == 0} {
  skew_fail "no slow-corner Liberty in $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[catch {read_db $::env(SKEW_DB)} message]} {
  skew_fail "cannot read $::env(SKEW_DB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  skew_fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)]} {
  read_spef $::env(SKEW_SPEF)
} else {
  # clock wires at the M5 values that the tree stage builds and taps the tree with (flow/pre_cts.tcl),
  # not the platform's M2/M3 values, which read the skew about twice the tree stage's
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set misses 0
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  if {[llength [$port_net getITerms]] > 64} {
    skew_fail "$clock drives [llength [$port_net getITerms]] pins straight from its port, so no tree is built"
  }

  # edge-triggered registers; the banks are clocked early on purpose
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      skew_fail "no arrival at [get_full_name $pin]"
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master eq "NULL" || ![$master isBlock]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    skew_fail "no register on $clock"
  }

  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$late - $early}]
  puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] $early $late $mean]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
  puts [format "FIGURE %s_register_skew_ps %.1f" $clock $skew]
  puts [format "FIGURE %s_insertion_ps %.1f" $clock $late]
  if {$skew > $skew_limit} {
    puts [format "CLOCK SKEW MISS: %s register skew %.1f ps above %.0f ps" $clock $skew $skew_limit]
    incr misses
  }
  if {$late > $insertion_limit} {
    puts [format "CLOCK SKEW MISS: %s insertion %.1f ps above %.0f ps" $clock $late $insertion_limit]
    incr misses
  }
}
if {$misses > 0} {
  exit 1
}
puts "CLOCK SKEW PASS"
