export PLATFORM = asap7
export DESIGN_NAME = ixia_rse
export DESIGN_NICKNAME = ixia_rse

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# cell list
# every Liberty view comes from the approved copy that flow/scripts/cell_list.py writes
export CELL_LIST_DIR ?= $(PROJECT_ROOT)/build/flow/lib
export LIB_DIR = $(CELL_LIST_DIR)
export ASAP7_USE_VT = LVT RVT SLVT
export BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(BANK_LIB)
export GDS_ALLOW_EMPTY = fakeram7_64x256
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/ixia_rse_func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The lower row's channels take the width that the lower arm has to spare. Lane 3's tile must still
# fit beside the repacker pair in the upper arm.
export LANE_CHANNEL_UM ?= 44.0
export LANE_CHANNEL_UPPER_UM ?= 36.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# wire parasitics of every stage after the floorplan, fitted to the sign-off extraction
# The flow's scripts read them from LAYER_PARASITICS_FILE. SET_RC_TCL is read by none of them, and the
# platform sets it again after this file, so up to trial 18 every stage ran on the platform's values.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# scan flops replace the functional flops once the floorplan's tie repair has run
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
# the smallest buffer on the list is a hold delay cell, which buffer_ports would otherwise take
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
# Timing-driven placement stays off. In trial 12 its first repair_design, at an overflow of 0.63,
# repaired none of the first thousand nets in 14 minutes, where the resize stage repairs all of them
# in 70 seconds.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
# Repair holds slew and load a quarter inside the Liberty limits. On trial 11 the extracted slew of a
# routed net ran 1.13 times the placement estimate at the median and 1.31 times at the 90th percentile.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE ?= 30
export CTS_CLUSTER_DIAMETER ?= 45
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-balance_levels -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 80 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Tree wires are buffered at least every 80 um. Trial 17's tree left the DMA pin registers' branch
# buffer 150 um from its ten leaf buffers, a stage of 132.7 ps, which made those port registers the
# latest of clk and left 24.7 ps of hold at FF on the DMA input ports.
# the port budgets follow the built tree, so the constraints are read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export IXIA_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# pass snapshots of the detailed route, with ROUTE_SNAPSHOTS=1 in the environment
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
# the technology LEF has no antenna rules and the platform no diode, so antenna repair only loops
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
