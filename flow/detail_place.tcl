global_connect

# the stage's script sources the platform's values after its first hook
source $::env(LAYER_PARASITICS_FILE)

# setup repair on the placed netlist
# Sizing, threshold swaps and buffering with placement wires, so that the placed timing is judged
# on the netlist that the clock tree stage starts from. Hold delay cells stay barred here.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 10
detailed_placement
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/scripts/timing_report.tcl
estimate_parasitics -placement
timing_report $::env(REPORTS_DIR)/3_5_placed_timing.rpt
