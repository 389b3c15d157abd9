global_connect
source $::env(FLOW_DIR)/scripts/timing_report.tcl
timing_report $::env(REPORTS_DIR)/3_5_placed_timing.rpt
