source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc

if {![grt::have_routes]} {
  error "eco route: the database holds no global routes"
}

# detailed route of the new nets
# The schedule is the router's own (routing shape cost 8, marker cost 32), stepped here so that its
# rows that rip up every net are left out. With wires on every other net they would route the whole
# die again and move wires that the repair did not touch. The first three rows route only the nets
# without wires, and the later ones build workers only where a violation lies.
set_propagated_clock [all_clocks]
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1

# each row as size, offset, maze end, DRC cost, marker cost and fixed shape cost (in units of the
# shape and marker costs), decay, rip-up mode (0 nets at violations, 2 nets near them, 3 nets
# without wires) and guide following; the router's rows 17, 25, 33, 41, 49 and 57 are left out
set shape 8
set marker 32
set schedule {}
foreach {size offset maze drc mark fixed decay mode guide} {
  7  0  3  1 0   1 0.95  3 1
  7 -2  3  1 1   1 0.95  3 1
  7 -5  3  1 1   1 0.95  3 1
  7  0  8  1 1   2 0.95  0 0
  7 -1  8  1 1   2 0.95  0 0
  7 -2  8  1 1   2 0.95  0 0
  7 -3  8  1 1   2 0.95  0 0
  7 -4  8  1 1   2 0.95  0 0
  7 -5  8  1 1   2 0.95  0 0
  7 -6  8  1 1   2 0.95  0 0
  7  0  8  2 1   3 0.95  0 0
  7 -1  8  2 1   3 0.95  0 0
  7 -2  8  2 1   3 0.95  0 0
  7 -3  8  2 1   3 0.95  0 0
  7 -4  8  2 1   3 0.95  0 0
  7 -5  8  2 1   4 0.95  0 0
  7 -6  8  2 1   4 0.95  0 0
  7  0  8  4 1   4 0.95  0 0
  7 -1  8  4 1   4 0.95  0 0
  7 -2  8  4 1  10 0.95  0 0
  7 -3  8  4 1  10 0.95  0 0
  7 -4  8  4 1  10 0.95  0 0
  7 -5  8  1 1  10 0.95  2 0
  7 -6  8  4 1  10 0.95  0 0
  7  0  8  8 2  10 0.95  0 0
  7 -1  8  8 2  10 0.95  0 0
  7 -2  8  8 2  10 0.95  0 0
  7 -3  8  8 2  10 0.95  0 0
  7 -4  8  1 1  50 0.95  2 0
  7 -5  8  8 2  50 0.95  0 0
  7 -6  8  8 2  50 0.95  0 0
  7  0  8 16 4  50 0.95  0 0
  7 -1  8 16 4  50 0.95  0 0
  7 -2  8 16 4  50 0.95  0 0
  7 -3  8  1 1  50 0.95  2 0
  7 -4  8 16 4  50 0.95  0 0
  7 -5  8 16 4  50 0.95  0 0
  7 -6  8 16 4 100 0.99  0 0
  7  0 16 16 4 100 0.99  0 0
  7 -1 16 16 4 100 0.99  0 0
  7 -2 16  1 1 100 0.99  2 0
  7 -3 16 16 4 100 0.99  0 0
  7 -4 16 16 4 100 0.99  0 0
  7 -5 16 16 4 100 0.99  0 0
  7 -6 16 16 4 100 0.99  0 0
  7  0 32 32 8 100 0.999 0 0
  7 -1 32  1 1 100 0.999 2 0
  7 -2 32 32 8 100 0.999 0 0
  7 -3 32 32 8 100 0.999 0 0
  7 -4 32 32 8 100 0.999 0 0
  7 -5 32 32 8 100 0.999 0 0
  7 -6 32 32 8 100 0.999 0 0
  7  0 64  1 1 100 0.999 2 0
  7 -1 64 64 16 100 0.999 0 0
  7 -2 64 64 16 100 0.999 0 0
  7 -3 64 64 16 100 0.999 0 0
  7 -4 64 64 16 100 0.999 0 0
  7 -5 64 64 16 100 0.999 0 0
  7 -6 64 64 16 100 0.999 0 0
} {
  # the first row has no marker cost
  set mark_cost [expr {$mark * $marker}]
  if {[llength $schedule] == 0} { set mark_cost 0 }
  lappend schedule [list $size $offset $maze [expr {$drc * $shape}] $mark_cost [expr {$fixed * $shape}] \
    $decay $mode $guide]
}
set pass 0
foreach step $schedule {
  if {$pass >= $::env(DETAILED_ROUTE_END_ITERATION)} break
  drt::step_dr {*}$step
  set violations [detailed_route_num_drvs]
  puts "eco route: pass $pass ([join $step { }]) leaves $violations violations"
  incr pass
  if {$pass >= 3 && $violations == 0} break
}
drt::step_end
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations after $pass passes"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

if {$violations > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco route: $violations violations left, or nets unrouted"
}
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
