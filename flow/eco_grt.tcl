source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc

# routing capacity and layer range of the route stage
source $::env(FLOW_DIR)/fastroute.tcl

# global route of the nets without wires
# In a new process the incremental mode of the global router routes nothing, since it reroutes only
# nets changed between -start_incremental and -end_incremental. The nets that the repair left
# without wires are named to the router instead, and the wires of all other nets count as
# blockages. Congested guides would stop the detailed router, so any congestion left is reported
# and handed to the detailed router, which sees the real wires.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} continue
  grt::add_net_to_route $net
  incr unrouted
}
puts "eco route: $unrouted nets without wires"
if {$unrouted == 0} {
  error "eco route: the repaired database has no net to route"
}
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the detailed route runs in a third process
# In one process with the global route the detailed route kept the global router's grids as well,
# and on trial 16 it was killed at 45.8 GB in its first pass, where the route stage's detailed route
# alone took 42.2 GB. The guides are kept in the database.
if {![grt::have_routes]} {
  error "eco global route: no global routes to hand to the detailed route"
}
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
