proc ready_fail {message} {
  puts "READY TIMING FAIL: $message"
  exit 1
}

if {![info exists ::env(READY_DB)]} { ready_fail "READY_DB is not set" }
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir [expr {[info exists ::env(READY_LIB_DIR)] ? $::env(READY_LIB_DIR) : "$root/build/flow/lib"}]
set sdc [expr {[info exists ::env(READY_SDC)] ? $::env(READY_SDC) : "$root/constraints/ixia_rse_func.sdc"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# slow corner only
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_*.lib*]
if {[llength $libraries] == 0} { ready_fail "no slow-corner Liberty in $lib_dir" }
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[catch {read_db $::env(READY_DB)} message]} { ready_fail "cannot read $::env(READY_DB): $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { ready_fail "cannot read $sdc: $message" }
if {[info exists ::env(READY_SPEF)]} {
  if {[catch {read_spef $::env(READY_SPEF)} message]} { ready_fail "cannot read $::env(READY_SPEF): $message" }
  puts "ready_timing: slow corner, SPEF $::env(READY_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "ready_timing: slow corner, placement estimate"
}
# the port budgets count from the mean clock arrival, which needs the parasitics
read_sdc $sdc

# paths from dma_out_ready through the output skid
set paths [find_timing_paths -from [get_ports dma_out_ready] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} { ready_fail "no timed path from dma_out_ready" }
set worst 1e9
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < $worst} { set worst $slack }
}
report_checks -from [get_ports dma_out_ready] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts [format "FIGURE dma_out_ready_endpoints %d" [llength $paths]]
puts [format "FIGURE dma_out_ready_slack_ps %.1f" $worst]
if {$worst < 0} {
  puts [format "READY TIMING MISS: dma_out_ready slack %.1f ps" $worst]
  exit 1
}
puts "READY TIMING PASS"
