# scan chains by placement
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# supplies of the cells that placement added
# Timing-driven placement buffers nets and the ports, and ORFS connects those cells only at the end.
global_connect

# the chains and the new cells change the nets, so the wire estimate is taken again
estimate_parasitics -placement

# setup repair by size and threshold voltage
# One pass on the placed netlist, without new buffers, so that the placed timing reflects cells the
# size that repair will give them anyway.
repair_timing -setup -sequence "sizeup,swap,vt_swap" -skip_last_gasp -max_passes 4 -verbose

source $::env(FLOW_DIR)/scripts/timing_report.tcl
timing_report $::env(REPORTS_DIR)/3_3_placed_timing.rpt
