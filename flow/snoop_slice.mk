FLOW_HOME ?= /opt/orfs/flow

SLICE_WORK := build/snoop_slice
SLICE_RESULTS := $(SLICE_WORK)/results
# THREADS
# Pinned here and only here: the detailed route's result depends on the thread count, and the slice
# that the README quotes (slice-route-6) was routed on 3.
SLICE_THREADS := 3

# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS from the design's config.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/snoop_slice/config.mk) \
	WORK_HOME=$(abspath $(SLICE_WORK)) \
	RESULTS_DIR=$(abspath $(SLICE_WORK)/results) \
	LOG_DIR=$(abspath $(SLICE_WORK)/logs) \
	REPORTS_DIR=$(abspath $(SLICE_WORK)/reports) \
	OBJECTS_DIR=$(abspath $(SLICE_WORK)/objects) \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

# STAGES
# Each stage runs when the hash of its inputs differs from its stamp (flow/common/stages.mk). A rerun
# removes its own and every later stage's products, but the views stay until they are written again,
# because the top's flow reads them.
SLICE_DESIGN := snoop_slice
SLICE_STAGES := synth floorplan place cts grt route final abstract

SLICE_PRODUCTS_synth := results/1_* results/mem*.json results/clock_period.txt logs/1_* reports/synth_*
SLICE_PRODUCTS_floorplan := results/2_* logs/2_* reports/2_*
SLICE_PRODUCTS_place := results/3_* results/scan_chains.txt logs/3_* reports/3_*
SLICE_PRODUCTS_cts := results/4_* logs/4_* reports/4_*
SLICE_PRODUCTS_grt := results/5_1_* results/route.guide logs/5_1_* reports/congestion*
SLICE_PRODUCTS_route := results/5_2_* results/5_3_* results/5_route.* results/maze.log logs/5_2_* logs/5_3_* reports/5_*
SLICE_PRODUCTS_final := results/6_* logs/6_* reports/6_*

# func.sdc reads the port constraints by path, where no setting names them.
SLICE_PORTS_SDC := constraints/snoop_slice/ports.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract
slice-synth:
	$(call run_stage,SLICE,synth,$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth,results/1_synth.odb,$(SLICE_PORTS_SDC))

slice-floorplan: slice-synth
	$(call run_stage,SLICE,floorplan,$(SLICE_ORFS) do-floorplan,results/2_floorplan.odb)

slice-place: slice-floorplan
	$(call run_stage,SLICE,place,$(SLICE_ORFS) do-place,results/3_place.odb)

slice-cts: slice-place
	$(call run_stage,SLICE,cts,$(SLICE_ORFS) do-cts,results/4_cts.odb)

slice-grt: slice-cts
	$(call run_stage,SLICE,grt,$(SLICE_ORFS) do-5_1_grt,results/5_1_grt.odb)

slice-route: slice-grt
	$(call run_stage,SLICE,route,$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,results/5_route.odb)

slice-final: slice-route
	$(call run_stage,SLICE,final,$(SLICE_ORFS) do-finish do-gds,results/6_final.gds)

# One session a corner: with both loaded, the fast view gets the slow clock-to-output.
SLICE_ABSTRACT_SOURCE ?= 6_final
SLICE_ABSTRACT = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/abstract.tcl) \
	SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) SLICE_VIEWS=$(abspath $(SLICE_WORK))
SLICE_VIEW_FILES := snoop_slice.lef snoop_slice_slow.lib snoop_slice_fast.lib snoop_slice_typical.lib

# The sub-make goes through a variable, so that make -n prints the stage rather than running its stamp.
SLICE_WRITE_VIEWS = $(MAKE) --no-print-directory slice-views
slice-abstract: slice-final
	$(call run_stage,SLICE,abstract,$(SLICE_WRITE_VIEWS),$(SLICE_VIEW_FILES),flow/snoop_slice/abstract.tcl,SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE))

.PHONY: slice-views
slice-views:
	$(SLICE_ABSTRACT) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow SLICE_WRITE_LEF=1
	$(SLICE_ABSTRACT) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast SLICE_WRITE_LEF=0
	$(SLICE_ABSTRACT) RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical SLICE_WRITE_LEF=0

# PLACED VIEWS
# Views of the placed slice, with placement parasitics, let the top synthesize and place before the
# slice is routed. They are kept apart from the routed views that the top signs off with.
SLICE_PLACED_VIEWS := $(SLICE_WORK)/placed_views
.PHONY: slice-placed-views
slice-placed-views: slice-place
	@mkdir -p $(SLICE_PLACED_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/abstract.tcl) SLICE_ABSTRACT_SOURCE=3_place \
		SLICE_VIEWS=$(abspath $(SLICE_PLACED_VIEWS)) RUN_LOG_NAME_STEM=placed_views_slow CORNERS=slow SLICE_WRITE_LEF=1
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/abstract.tcl) SLICE_ABSTRACT_SOURCE=3_place \
		SLICE_VIEWS=$(abspath $(SLICE_PLACED_VIEWS)) RUN_LOG_NAME_STEM=placed_views_fast CORNERS=fast SLICE_WRITE_LEF=0
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/abstract.tcl) SLICE_ABSTRACT_SOURCE=3_place \
		SLICE_VIEWS=$(abspath $(SLICE_PLACED_VIEWS)) RUN_LOG_NAME_STEM=placed_views_typical CORNERS=typical SLICE_WRITE_LEF=0

# CHECKS
SLICE_CHECK = openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

.PHONY: slice-floorplan-check slice-floorplan-check-bad slice-early slice-picture
SLICE_CHECK_SOURCE ?= 3_place
slice-floorplan-check:
	@mkdir -p $(SLICE_WORK)/logs
	CHECK_DATABASE=$(SLICE_RESULTS)/$(SLICE_CHECK_SOURCE).odb CHECK_CONFIG=flow/snoop_slice/config.mk \
		$(SLICE_CHECK) > $(SLICE_WORK)/logs/floorplan_check_$(SLICE_CHECK_SOURCE).log 2>&1; \
	status=$$?; cat $(SLICE_WORK)/logs/floorplan_check_$(SLICE_CHECK_SOURCE).log; exit $$status

# The check must reject the bad slice, with a failure for each fault that expected.txt lists.
SLICE_BAD_CASE := tests/cases/slice_floorplan_bad
slice-floorplan-check-bad:
	@mkdir -p $(SLICE_WORK)/logs
	CHECK_DATABASE=$(SLICE_BAD_CASE)/slice.def CHECK_CONFIG=$(SLICE_BAD_CASE)/config.mk \
		$(SLICE_CHECK) > $(SLICE_WORK)/logs/floorplan_check_bad.log 2>&1; \
	status=$$?; cat $(SLICE_WORK)/logs/floorplan_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "floorplan check passed a bad slice"; exit 1; fi; \
	missing=0; \
	while read -r fault; do \
		grep -q "^FAIL .*$$fault" $(SLICE_WORK)/logs/floorplan_check_bad.log || { echo "not caught: $$fault"; missing=1; }; \
	done < $(SLICE_BAD_CASE)/expected.txt; \
	exit $$missing

slice-early:
	signoff run signoff/snoop_slice.toml --early $(SLICE_RESULTS)/3_place.odb

SLICE_PICTURE_SOURCE ?= 3_place
slice-picture:
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/picture.tcl) RUN_LOG_NAME_STEM=picture \
		SLICE_PICTURE_SOURCE=$(SLICE_PICTURE_SOURCE) SLICE_PICTURE=$(abspath $(SLICE_WORK))/snoop_slice_$(SLICE_PICTURE_SOURCE).png

# ROUTED SLICE
.PHONY: slice-utilization slice-utilization-bad slice-lef-check slice-slack slice-signoff
SLICE_UTILIZATION = UTILIZATION_DATABASE=$(SLICE_RESULTS)/6_final.odb \
	openroad -exit -no_init -no_splash -threads 1 scripts/check_slice_utilization.tcl
slice-utilization:
	$(SLICE_UTILIZATION)

# The check must reject the routed slice when 60% is asked of it, a bound that it misses.
slice-utilization-bad:
	@if UTILIZATION_TARGET=60 $(SLICE_UTILIZATION); then echo "utilization check passed a 60% target"; exit 1; fi

slice-lef-check:
	tclsh scripts/check_slice_lef.tcl $(SLICE_WORK)/snoop_slice.lef

# Setup and hold of a stage's database, with its SPEF at each corner where the stage wrote one.
SLICE_SLACK_SOURCE ?= 6_final
slice-slack:
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/snoop_slice/stage_slack.tcl) \
		RUN_LOG_NAME_STEM=slack_$(SLICE_SLACK_SOURCE) SLICE_SLACK_SOURCE=$(SLICE_SLACK_SOURCE)

slice-signoff: slice-abstract
	signoff run signoff/snoop_slice.toml --out build/signoff/snoop_slice.full -j $(SLICE_THREADS)

# ECO TRIAL
# flow/common/eco.tcl on a copy of the routed slice, with margins above the stage's so that it repairs.
SLICE_ECO_WORK := $(SLICE_WORK)/eco
SLICE_ECO_MARGINS ?= ECO_SETUP_MARGIN=15 ECO_SETUP_PASSES=4 ECO_HOLD_MARGIN=18 ECO_SLEW_MARGIN=10 \
	ECO_CLOCK_SLEW=75 ECO_PORT_SKEW=40 ECO_CLOCK_WIRE_DELAY=0.4 ECO_CLOCK_BUFFER_DELAY=25 \
	ECO_CLOCK_DRIVER_LIMIT=12 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_CLOCK_PORT_EXCLUDE='scan_* test_mode' \
	ECO_CLOCK_CLUSTER_SPAN=40 ECO_UNWIRE=touched
.PHONY: slice-eco-trial
slice-eco-trial:
	mkdir -p $(SLICE_ECO_WORK)/results
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_WORK)/results/
	$(SLICE_ORFS) RESULTS_DIR=$(abspath $(SLICE_ECO_WORK)/results) LOG_DIR=$(abspath $(SLICE_ECO_WORK)/logs) \
		REPORTS_DIR=$(abspath $(SLICE_ECO_WORK)/reports) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco \
		ECO_SOURCE=5_route.odb ECO_SDC=5_route.sdc ECO_RESULT=5_eco.odb $(SLICE_ECO_MARGINS)
