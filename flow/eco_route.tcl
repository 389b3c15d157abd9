source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc

if {![grt::have_routes]} {
  error "eco route: the database holds no global routes"
}

# detailed route of the new nets
# With wires on all other nets the router rips up only the new nets in its first three passes.
# Its first pass still loads every worker on the block and keeps each one until its batch of up to
# 1,024 ends, so on this block the route needs about as much memory as the route stage (42.2 GB on
# trial 16), whatever the thread count.
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco route: nets remain unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
