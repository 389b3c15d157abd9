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
ROUTE_THREADS = 12

# the platform sets its own list after reading flow/config.mk, so this one goes on make's command line
FLOW_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*

ORFS = $(MAKE) --no-print-directory -C $(ORFS_FLOW) \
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

# checks of the placed design
# Global placement leaves cells off their rows, some of them in the notch, so the checks judge the
# database after detailed placement unless told otherwise.
CHECK_STAGE ?= 3_5_place_dp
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
	FLOORPLAN_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb $(FLOORPLAN_CHECK)

# the check must reject the bad case in tests/cases, and this target passes only when it does
floorplan-check-bad:
	@if FLOORPLAN_DB=tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK); then \
		echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "floorplan-check-bad: the check rejected the bad floorplan, as it must"; \
	fi

ci-flow: flow-place flow-checks

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# one stage again from the saved database before it, e.g. STEP=do-cts
.PHONY: flow-step
flow-step:
	$(ORFS) $(STEP)

# the whole flow to the GDS, placement with the hold delay cells barred
.PHONY: flow-final
flow-final: flow-place
	$(ORFS) cts
	$(ORFS_ROUTE) finish
	$(ORFS_ROUTE) gds

# routing runs on more threads than the stages before it, at a fixed count
ORFS_ROUTE = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(ROUTE_THREADS),$(ORFS))

# packet engine pin order, generated from the placed database and committed beside its generator
.PHONY: pin-order
pin-order:
	PIN_ORDER_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb PIN_ORDER_OUT=flow/pin_order.csv \
		openroad -no_init -no_splash -exit -threads 1 flow/scripts/pin_order.tcl

# hand-off views of the routed block: GDS, abstract, netlist, SPEF and timing model a corner, SDC
# Each corner runs in a session of its own with only its Liberty loaded. For a trial on an unrouted
# database, set VIEWS_PARASITICS=placement (no SPEF) and point VIEWS_DB and VIEWS_GDS elsewhere.
VIEWS = $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_PLATFORM = $(ORFS_FLOW)/platforms/asap7
VIEWS_LIBS_SLOW = $(or $(wildcard $(FLOW_LIB)/asap7sc7p5t_*_SS_*.lib*),$(error no slow Liberty in $(FLOW_LIB))) \
	$(VIEWS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
VIEWS_LIBS_FAST = $(or $(wildcard $(FLOW_LIB)/asap7sc7p5t_*_FF_*.lib*),$(error no fast Liberty in $(FLOW_LIB))) \
	$(VIEWS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	VIEWS_SDC=$(CURDIR)/constraints/ixia_rse_func.sdc VIEWS_PLATFORM_DIR=$(VIEWS_PLATFORM) \
	VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 2
VIEWS_CHECK = python3 scripts/check_views.py --outline $(VIEWS_WORK)/die_outline.txt

.PHONY: views views-check views-check-bad
views:
	@for view in $(VIEWS_DB) $(VIEWS_GDS); do test -f $$view || { echo "views: $$view is missing"; exit 1; }; done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS)/ixia_rse.gds
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_LIBS="$(VIEWS_LIBS_SLOW)" \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/slow.log flow/scripts/write_timing_view.tcl
	$(VIEWS_ENV) VIEWS_CORNER=fast VIEWS_LIBS="$(VIEWS_LIBS_FAST)" \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/fast.log flow/scripts/write_timing_view.tcl
	$(VIEWS_ENV) VIEWS_LIBS="$(VIEWS_LIBS_SLOW)" \
		$(if $(filter extract,$(VIEWS_PARASITICS)),VIEWS_SPEF=$(VIEWS)/ixia_rse_slow.spef) \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/views.log flow/scripts/write_views.tcl
	$(MAKE) --no-print-directory views-check views-check-bad
	ls -l $(VIEWS)

views-check:
	$(VIEWS_CHECK) --lef $(VIEWS)/ixia_rse.lef --slow $(VIEWS)/ixia_rse_slow.lib --fast $(VIEWS)/ixia_rse_fast.lib

# the check must reject the tool's own abstract, which obstructs the notch, and a fast model with
# the slow delays
views-check-bad:
	@if $(VIEWS_CHECK) --lef $(VIEWS_WORK)/ixia_rse_bloated.lef \
		--slow $(VIEWS)/ixia_rse_slow.lib --fast $(VIEWS)/ixia_rse_fast.lib > $(VIEWS_WORK)/check_bad_lef.log; then \
		echo "views-check-bad: an abstract with the notch obstructed passed"; exit 1; fi
	@if $(VIEWS_CHECK) --lef $(VIEWS)/ixia_rse.lef \
		--slow $(VIEWS)/ixia_rse_slow.lib --fast $(VIEWS)/ixia_rse_slow.lib > $(VIEWS_WORK)/check_bad_lib.log; then \
		echo "views-check-bad: a fast model with the slow delays passed"; exit 1; fi
	@grep -h -m2 FAIL $(VIEWS_WORK)/check_bad_lef.log $(VIEWS_WORK)/check_bad_lib.log
	@echo "views-check-bad: both bad cases rejected"

# timing repair on the routed database, with routed parasitics, then fill, report and GDS again
# The stage reads the filled database of the route stage and writes 5_4_eco.odb, so it can be run
# again from the same input.
.PHONY: flow-eco
flow-eco:
	test -f $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish do-gds

# densest bins of standard cell area, e.g. in the lane channels
.PHONY: flow-density
flow-density:
	DENSITY_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -no_init -no_splash -exit -threads 1 \
		flow/scripts/cell_density.tcl
