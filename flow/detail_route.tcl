# pass snapshots of the detailed route
# With ROUTE_SNAPSHOTS set, the router writes its whole database after each pass into
# route_snapshots/ beside the stage's results (drt_iterN.odb, after pass N). A route that is cut off,
# by a session's end or a lost machine, then resumes from its last snapshot (flow/route_resume.tcl,
# `make flow-route-resume`) instead of starting again from the global route. Writing a snapshot
# leaves the routing as it is.
if {[info exists ::env(ROUTE_SNAPSHOTS)] && $::env(ROUTE_SNAPSHOTS) ne "" && $::env(ROUTE_SNAPSHOTS)} {
  set snapshot_dir $::env(RESULTS_DIR)/route_snapshots
  file mkdir $snapshot_dir
  detailed_route_debug -snapshot_dir $snapshot_dir
  set_debug_level DRT snapshot 1
  puts "detail_route: a snapshot after each pass in $snapshot_dir"
}
