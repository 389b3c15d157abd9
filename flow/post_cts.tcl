# constraints on the built tree
# The port budgets count from the mean clock arrival, which exists only now, so the SDC is read again.
# scan_en is left free so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(IXIA_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# wide leaf clusters
source $::env(FLOW_DIR)/scripts/leaf_split.tcl
estimate_parasitics -placement

# bank taps and delay padding
source $::env(FLOW_DIR)/scripts/bank_taps.tcl

# constraints on the padded and tapped tree
# The padding and the taps move the mean clock arrival that the port budgets count from.
read_sdc $::env(IXIA_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# setup and hold repair
# In shift the reset ports are timed on their clocks with a hold check, with a minimum input delay of
# 0 from the same mean register arrival as their functional input delay, so the functional hold
# repair takes them in too. Functional mode has no hold check on them, and its false paths are put
# back after the repair.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
repair_timing_helper
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
detailed_placement
global_connect

source $::env(FLOW_DIR)/scripts/timing_report.tcl
estimate_parasitics -placement
timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
