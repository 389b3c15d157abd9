source $::env(FLOW_DIR)/scripts/timing_report.tcl
estimate_parasitics -global_routing
timing_report $::env(REPORTS_DIR)/5_1_grt_legalized_timing.rpt

# repair after legalization
# The stage legalizes its repair buffers after the last repair, and in trial 14 that moved cells up to
# 19 um and took setup from +0.2 ps to -34.3 ps. Timing is repaired once more on the legal placement,
# and the nets that this changes are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
