source $::env(FLOW_DIR)/scripts/timing_report.tcl
estimate_parasitics -global_routing
timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
