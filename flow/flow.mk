ORFS_FLOW ?= /opt/orfs/flow
# a variant builds in build/flow-NAME, with top parameters such as FLOW_PARAMS="LANES 5"
FLOW_VARIANT_NAME ?=
FLOW_PARAMS ?=
FLOW_WORK = $(CURDIR)/build/flow$(if $(FLOW_VARIANT_NAME),-$(FLOW_VARIANT_NAME))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ixia_rse/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/ixia_rse/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/ixia_rse/base
FLOW_LIB = $(CURDIR)/build/flow/lib
FLOW_THREADS = 8
ROUTE_THREADS = 14

# the platform sets its own list after reading flow/config.mk, so this one goes on make's command line
FLOW_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*

# the stages run one at a time even under a parallel make
ORFS = $(MAKE) --no-print-directory -j 1 -C $(ORFS_FLOW) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW_WORK) \
	CELL_LIST_DIR=$(FLOW_LIB) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	ADDER_MAP_FILE= \
	$(if $(FLOW_PARAMS),VERILOG_TOP_PARAMS="$(FLOW_PARAMS)")

FLOW_SOURCES = $(wildcard rtl/*.sv) constraints/ixia_rse_func.sdc flow/config.mk

.PHONY: flow-lib flow-synth flow-cells flow-floorplan flow-place flow-gp flow-placed-timing
.PHONY: flow-checks ci-flow floorplan-check floorplan-check-bad flow-clean

# Up to placement the hold delay cells are barred too, since synthesis and repair_design otherwise
# take them as small buffers; the clock tree stage frees them for hold repair.
ORFS_PLACE = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE) HB*"

# approved cell list
$(FLOW_LIB)/approved_cells.txt: flow/scripts/cell_list.py
	python3 flow/scripts/cell_list.py $(ORFS_FLOW)/platforms/asap7/lib/NLDM $(FLOW_LIB)

flow-lib: $(FLOW_LIB)/approved_cells.txt

# synthesis
flow-synth: flow-lib
	$(ORFS_PLACE) synth
	$(MAKE) --no-print-directory flow-cells

CELL_STAGE ?= 1_synth
flow-cells:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report_$(CELL_STAGE) \
		CELL_REPORT_ODB=$(CELL_STAGE).odb CELL_REPORT_OUT=$(FLOW_REPORTS)/$(CELL_STAGE)_cells.rpt

# floorplan and placement
flow-floorplan: flow-synth
	$(ORFS_PLACE) floorplan

flow-gp: flow-floorplan
	$(ORFS_PLACE) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS_PLACE) place

flow-placed-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
		TIMING_ODB=$(or $(TIMING_ODB),3_3_place_gp.odb)

# wire buffers of design repair and their chains in one stage's database (CHAIN_STAGE)
CHAIN_STAGE ?= 3_4_place_resized
.PHONY: wire-chains
wire-chains:
	CHAIN_ODB=$(CHAIN_STAGE).odb CHAIN_SDC=$(if $(filter 3_%,$(CHAIN_STAGE)),2_floorplan.sdc,$(CHAIN_STAGE).sdc) \
		$(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/wire_chains.tcl \
		RUN_LOG_NAME_STEM=wire_chains_$(CHAIN_STAGE)
	grep -E '^CHAIN|^worst slack|^tns|^Design area' $(FLOW_LOGS)/wire_chains_$(CHAIN_STAGE).log

# checks of the placed design
# Global placement leaves cells off their rows, some of them in the notch. On a database from before
# detailed placement the constraint checks hold only the banks to legality and the grid to the
# floorplan's rules, and the floorplan check leaves the movable cells to detailed placement.
CHECK_STAGE ?= 3_5_place_dp
FLOORPLAN_MODE = $(if $(filter 3_5% 3_place 4_% 5_% 6_%,$(CHECK_STAGE)),legal,global)
flow-checks:
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
			CHECK_ODB=$(CHECK_STAGE).odb CHECK_MODE=$$mode || exit 1; \
		if grep -E "STA-03(6[6-9]|7[01])" $(FLOW_LOGS)/check_placed_$$mode.log; then \
			echo "flow-checks: a constraint of mode $$mode matches nothing"; exit 1; \
		fi; \
	done
	$(MAKE) --no-print-directory floorplan-check
	signoff run signoff/ixia_rse.toml --early $(FLOW_RESULTS)/$(CHECK_STAGE).odb --out build/signoff-early

FLOORPLAN_CHECK = FLOW_CONFIG=flow/config.mk PLATFORM_LEF_DIR=$(ORFS_FLOW)/platforms/asap7/lef \
	openroad -no_init -no_splash -exit -threads 1 scripts/floorplan_check.tcl

floorplan-check:
	FLOORPLAN_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb FLOORPLAN_MODE=$(FLOORPLAN_MODE) $(FLOORPLAN_CHECK)

# the check must reject the bad case in tests/cases in both modes, and this target passes only when it does
floorplan-check-bad:
	@for mode in legal global; do \
		if FLOORPLAN_DB=tests/cases/floorplan_bad.def FLOORPLAN_MODE=$$mode $(FLOORPLAN_CHECK); then \
			echo "floorplan-check-bad: the check passed a bad floorplan in mode $$mode"; exit 1; \
		fi; \
	done
	@echo "floorplan-check-bad: the check rejected the bad floorplan in both modes, as it must"

# the check must reject a placed database with two RX data pins swapped, and on nothing else
FLOORPLAN_WORK ?= $(CURDIR)/build/floorplan-check
.PHONY: floorplan-check-swap-bad
floorplan-check-swap-bad:
	mkdir -p $(FLOORPLAN_WORK)
	SWAP_GOOD_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb SWAP_BAD_DB=$(FLOORPLAN_WORK)/pin_swap_bad.odb \
		openroad -no_init -no_splash -exit -threads 1 tests/cases/pin_swap_bad.tcl
	@if FLOORPLAN_DB=$(FLOORPLAN_WORK)/pin_swap_bad.odb FLOORPLAN_MODE=$(FLOORPLAN_MODE) $(FLOORPLAN_CHECK) \
		> $(FLOORPLAN_WORK)/pin_swap_bad.log; then \
		echo "floorplan-check-swap-bad: the check passed swapped RX pins"; exit 1; fi
	@grep ^FAIL $(FLOORPLAN_WORK)/pin_swap_bad.log
	@if grep ^FAIL $(FLOORPLAN_WORK)/pin_swap_bad.log | grep -v "pin order rx"; then \
		echo "floorplan-check-swap-bad: the check failed on more than the pin order"; exit 1; fi
	@echo "floorplan-check-swap-bad: the check rejected the swapped pins, as it must"

# the flow through global placement, and the checks of its database
ci-flow: flow-gp
	$(MAKE) --no-print-directory flow-checks CHECK_STAGE=3_3_place_gp

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# one stage again from the saved database before it, e.g. STEP=do-cts
# Steps up to placement run with the hold delay cells barred, as flow-place runs them; without the bar
# the placement repair takes them as wire buffers (trial 22's first start, runs/trial22.rst). A list
# that mixes such steps with later ones is refused, since one bar can't serve both.
FLOW_STEP_PLACE = $(filter do-1% do-2% do-3% do-synth do-yosys% do-floorplan do-place,$(STEP))
.PHONY: flow-step
flow-step:
	@test -n "$(STEP)" || { echo "flow-step: STEP is empty"; exit 1; }
	@if [ -n "$(FLOW_STEP_PLACE)" ] && [ -n "$(filter-out $(FLOW_STEP_PLACE),$(STEP))" ]; then \
		echo "flow-step: STEP mixes placement steps ($(FLOW_STEP_PLACE)) with later ones"; exit 1; fi
	$(if $(FLOW_STEP_PLACE),$(ORFS_PLACE),$(ORFS)) $(STEP)

# routing runs on more threads than the stages before it, at a fixed count
ORFS_ROUTE = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(ROUTE_THREADS),$(ORFS))

# the whole flow to the GDS, placement with the hold delay cells barred, and the ECO on the routed
# database
# Each stage runs at the thread count that built trial 22, whose routed database the ECO script
# names. The ECO stops on a name that the database does not hold. FLOW_ECO_EDITS= and
# FLOW_ECO_MOVES= leave it out, for a variant.
PLACE_THREADS = 7
FLOW_ECO_EDITS ?= eco/trial22.tcl
FLOW_ECO_MOVES ?= u_lane[3].u_lane/u_add/_3226_
ORFS_PLACE_STAGE = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(PLACE_THREADS),$(ORFS_PLACE))
ORFS_TREE_STAGE = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(PLACE_THREADS),$(ORFS))

.PHONY: flow-final
flow-final: flow-floorplan
	$(ORFS_PLACE) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS_PLACE_STAGE) place
	$(ORFS_TREE_STAGE) do-cts
	$(ORFS_TREE_STAGE) do-5_1_grt
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(FLOW_ECO_EDITS)$(FLOW_ECO_MOVES),\
		$(MAKE) --no-print-directory flow-eco-edit ECO_EDITS="$(FLOW_ECO_EDITS)" ECO_MOVES="$(FLOW_ECO_MOVES)",\
		$(ORFS_ROUTE) do-finish do-gds)

# detailed route resumed from a pass snapshot, then fill
# A route run with ROUTE_SNAPSHOTS=1 writes route_snapshots/drt_iterN.odb after each pass
# (flow/detail_route.tcl). This resumes from ROUTE_SNAPSHOT, by default the newest snapshot.
ROUTE_SNAPSHOT ?= $(notdir $(shell ls -t $(FLOW_RESULTS)/route_snapshots/drt_iter*.odb 2>/dev/null | head -1))
.PHONY: flow-route-resume
flow-route-resume:
	test -n "$(ROUTE_SNAPSHOT)" && test -f $(FLOW_RESULTS)/route_snapshots/$(ROUTE_SNAPSHOT)
	ROUTE_SNAPSHOTS=1 ROUTE_SNAPSHOT=$(ROUTE_SNAPSHOT) $(ORFS_ROUTE) run \
		RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

# packet engine pin order, generated from the routed database and committed beside its generator
PIN_ORDER_DB ?= $(FLOW_RESULTS)/6_final.odb
PIN_ORDER_OUT ?= flow/pin_order.csv
PIN_ORDER = openroad -no_init -no_splash -exit -threads 1 flow/scripts/pin_order.tcl

.PHONY: pin-order
pin-order:
	test -f $(PIN_ORDER_DB)
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_SOURCE=$(patsubst $(CURDIR)/%,%,$(abspath $(PIN_ORDER_DB))) \
		PIN_ORDER_OUT=$(PIN_ORDER_OUT) $(PIN_ORDER)

# hand-off views of the routed block: GDS, abstract, netlist, pin order, SPEF and timing model a
# corner, SDC a mode
# Each corner runs in a session of its own with only its Liberty loaded. For a trial on an unrouted
# database, set VIEWS_PARASITICS=placement (no SPEF) and point VIEWS_DB and VIEWS_GDS elsewhere.
VIEWS ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SOURCE = $(patsubst $(CURDIR)/%,%,$(abspath $(VIEWS_DB)))
VIEWS_PARASITICS ?= extract
VIEWS_PLATFORM = $(ORFS_FLOW)/platforms/asap7
VIEWS_BANK_LIB = $(VIEWS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
VIEWS_CORNERS = slow typical fast
VIEWS_KIT_CORNER_slow = SS
VIEWS_KIT_CORNER_typical = TT
VIEWS_KIT_CORNER_fast = FF
views_libs = $(or $(wildcard $(FLOW_LIB)/asap7sc7p5t_*_$(VIEWS_KIT_CORNER_$(1))_*.lib*),\
	$(error no $(1) Liberty in $(FLOW_LIB))) $(VIEWS_BANK_LIB)
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_PLATFORM_DIR=$(VIEWS_PLATFORM) \
	VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 2
VIEWS_CHECK = python3 scripts/check_views.py --outline $(VIEWS_WORK)/die_outline.txt \
	--netlist $(VIEWS)/ixia_rse.v --pin-order $(VIEWS)/ixia_rse_pin_order.csv
VIEWS_MODELS = --slow $(VIEWS)/ixia_rse_slow.lib --typical $(VIEWS)/ixia_rse_typical.lib \
	--fast $(VIEWS)/ixia_rse_fast.lib

.PHONY: views views-check views-check-bad views-commit
views:
	@for view in $(VIEWS_DB) $(VIEWS_GDS); do test -f $$view || { echo "views: $$view is missing"; exit 1; }; done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS)/ixia_rse.gds
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ENV) VIEWS_CORNER=$(corner) VIEWS_LIBS="$(call views_libs,$(corner))" \
		VIEWS_SDC=$(CURDIR)/constraints/ixia_rse_func.sdc \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$(corner).log flow/scripts/write_timing_view.tcl &&) true
	$(foreach mode,func shift,$(VIEWS_ENV) VIEWS_MODE=$(mode) VIEWS_LIBS="$(call views_libs,slow)" \
		VIEWS_SDC=$(CURDIR)/constraints/ixia_rse_$(mode).sdc \
		$(if $(filter extract,$(VIEWS_PARASITICS)),VIEWS_SPEF=$(VIEWS)/ixia_rse_slow.spef) \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/views_$(mode).log flow/scripts/write_views.tcl &&) true
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DB=$(VIEWS_DB) PIN_ORDER_OUT=$(VIEWS)/ixia_rse_pin_order.csv
	$(MAKE) --no-print-directory views-check views-check-bad
	ls -l $(VIEWS)

views-check:
	$(VIEWS_CHECK) --lef $(VIEWS)/ixia_rse.lef $(VIEWS_MODELS)

# The check must reject the tool's own abstract, which obstructs the notch, an abstract with a pin
# missing, one with a pin off its edge and one with a pin out of the pin order, a fast or typical
# model with the slow delays, and a model without its estimate marks.
views-check-bad:
	python3 tests/cases/views_bad.py --lef $(VIEWS)/ixia_rse.lef --slow $(VIEWS)/ixia_rse_slow.lib --out $(VIEWS_WORK)/bad
	@for case in bloated:$(VIEWS_WORK)/ixia_rse_bloated.lef $(foreach case,missing_pin off_edge swapped_pins,\
		$(case):$(VIEWS_WORK)/bad/ixia_rse_$(case).lef); do \
		if $(VIEWS_CHECK) --lef $${case#*:} $(VIEWS_MODELS) > $(VIEWS_WORK)/bad/check_$${case%%:*}.log; then \
			echo "views-check-bad: the abstract $${case%%:*} passed"; exit 1; fi; \
		grep -m1 FAIL $(VIEWS_WORK)/bad/check_$${case%%:*}.log; \
	done
	@for case in "fast_slow:--fast $(VIEWS)/ixia_rse_slow.lib" "typical_slow:--typical $(VIEWS)/ixia_rse_slow.lib" \
		"unmarked:--slow $(VIEWS_WORK)/bad/ixia_rse_slow_unmarked.lib"; do \
		if $(VIEWS_CHECK) --lef $(VIEWS)/ixia_rse.lef $(VIEWS_MODELS) $${case#*:} \
			> $(VIEWS_WORK)/bad/check_$${case%%:*}.log; then \
			echo "views-check-bad: the models $${case%%:*} passed"; exit 1; fi; \
		grep -m1 FAIL $(VIEWS_WORK)/bad/check_$${case%%:*}.log; \
	done
	@echo "views-check-bad: every bad case rejected"

# the abstract and the models that integration reads, copied into views/ for commit, and the pin order
# beside its generator
views-commit:
	$(MAKE) --no-print-directory views-check
	cp $(addprefix $(VIEWS)/,ixia_rse.lef ixia_rse_slow.lib ixia_rse_typical.lib ixia_rse_fast.lib) views/
	cp $(VIEWS)/ixia_rse_pin_order.csv flow/pin_order.csv

# timing repair on the routed database, with routed parasitics, then fill, report and GDS again
# The stage reads the filled database of the route stage and writes 5_4_eco.odb, so it can be run
# again from the same input. The extraction, the repair, the global route and the detailed route are
# separate processes, and each one's peak memory is kept in a .time file beside its log.
.PHONY: flow-eco
flow-eco:
	test -f $(FLOW_RESULTS)/5_3_fillcell.odb
	/usr/bin/time -v -o $(FLOW_LOGS)/5_4_eco_extract.time \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -f $(FLOW_RESULTS)/5_4_eco_before.spef
	/usr/bin/time -v -o $(FLOW_LOGS)/5_4_eco.time \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(FLOW_RESULTS)/5_4_eco_repaired.odb
	/usr/bin/time -v -o $(FLOW_LOGS)/5_4_eco_grt.time \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_grt.tcl RUN_LOG_NAME_STEM=5_4_eco_grt
	test -f $(FLOW_RESULTS)/5_4_eco_grt.odb
	/usr/bin/time -v -o $(FLOW_LOGS)/5_4_eco_route.time \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	grep -H -e "Maximum resident" -e "Elapsed (wall" $(FLOW_LOGS)/5_4_eco*.time
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish do-gds

# edits on the routed database (ECO_EDITS: a script of netlist and placement commands for named
# instances, ECO_MOVES: instances moved off a marker that the detailed route's passes left), the
# global and detailed route of the nets they touch, fill, report and GDS; the stage reads the unfilled
# route database and writes 5_4_eco.odb, so it can be run again from the same input
# (flow/eco_edit.tcl)
.PHONY: flow-eco-edit
flow-eco-edit:
	test -f $(FLOW_RESULTS)/5_2_route.odb && test -f $(FLOW_RESULTS)/5_route.sdc
	test -n "$(ECO_EDITS)$(ECO_MOVES)"
	$(if $(ECO_EDITS),test -f $(ECO_EDITS))
	rm -f $(FLOW_RESULTS)/5_4_eco_repaired.odb $(FLOW_RESULTS)/5_4_eco_grt.odb $(FLOW_RESULTS)/5_4_eco.odb
	ECO_EDIT_SCRIPT="$(if $(ECO_EDITS),$(abspath $(ECO_EDITS)))" ECO_MOVES="$(ECO_MOVES)" \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=5_4_eco_edit
	test -f $(FLOW_RESULTS)/5_4_eco_repaired.odb
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_grt.tcl RUN_LOG_NAME_STEM=5_4_eco_grt
	test -f $(FLOW_RESULTS)/5_4_eco_grt.odb
	/usr/bin/time -v -o $(FLOW_LOGS)/5_4_eco_route.time \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	grep -H -e "Maximum resident" -e "Elapsed (wall" $(FLOW_LOGS)/5_4_eco_route.time
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish do-gds

# M8 bridges of the grid on a database routed before they joined the grid stage, then finish and GDS
# again; the unbridged route database is kept as 5_route_unbridged.odb, and the bridged one is also
# the filled route database that the repair stage (flow-eco) reads
.PHONY: flow-bridges
flow-bridges:
	test -f $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/bridges_stage.tcl RUN_LOG_NAME_STEM=5_5_bridges
	test -f $(FLOW_RESULTS)/5_5_bridges.odb
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_unbridged.odb
	cp $(FLOW_RESULTS)/5_5_bridges.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_5_bridges.odb $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS_ROUTE) do-finish do-gds

# static drop of both supplies on a placed or routed database with the flow's own values, to compare
# grids on one placement (sign-off's ir check measures the block), e.g. DROP_STAGE=4_cts
DROP_STAGE ?= 4_cts
DROP_WORK = $(CURDIR)/build/grid-drop
.PHONY: grid-drop
grid-drop:
	mkdir -p $(DROP_WORK)
	for net in VDD VSS; do \
		DROP_DB=$(FLOW_RESULTS)/$(DROP_STAGE).odb DROP_SDC=$(FLOW_RESULTS)/$(DROP_STAGE).sdc DROP_NET=$$net \
		DROP_LIBS="$(call views_libs,typical)" DROP_FEEDS=signoff/ixia_rse.feeds.toml \
		DROP_OUT=$(DROP_WORK)/$(DROP_STAGE)_$$net.csv openroad -no_init -no_splash -exit -threads 1 \
		flow/scripts/grid_drop.tcl > $(DROP_WORK)/$(DROP_STAGE)_$$net.log 2>&1 || exit 1; \
		grep -H -e "Worstcase IR drop" -e "Percentage drop" $(DROP_WORK)/$(DROP_STAGE)_$$net.log; \
	done

# densest bins of standard cell area, e.g. in the lane channels
.PHONY: flow-density
flow-density:
	DENSITY_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -no_init -no_splash -exit -threads 1 \
		flow/scripts/cell_density.tcl
