# detailed route resumed from a pass snapshot
# Loads the snapshot that ROUTE_SNAPSHOT names (drt_iterN.odb in route_snapshots/, written by
# flow/detail_route.tcl) and runs the detailed route again with the stage's arguments. Every net of a
# snapshot already has its wires, so the router's first passes, which would route all nets, route
# none (its incremental mode), and the later passes repair the violations that the snapshot still
# holds. The result replaces 5_2_route.odb, as the stage's own would, for fill and the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design route_snapshots/$::env(ROUTE_SNAPSHOT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
source $::env(FLOW_DIR)/detail_route.tcl
log_cmd detailed_route {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
