# TOP LEVEL
TOP_WORK = build/bowerbird
# Threads, pinned here and only here: the detailed route's result depends on the count, and the top
# that the README quotes is routed on 12.
TOP_CORES := 12
TOP_SLICE_DIR ?= build/snoop_slice

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS, so the top's go on the command line.
# DFFHQx4 has no scan twin, and synthesis would map every flop to it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/bowerbird/config.mk) \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	RESULTS_DIR=$(abspath $(TOP_WORK)/results) \
	LOG_DIR=$(abspath $(TOP_WORK)/logs) \
	REPORTS_DIR=$(abspath $(TOP_WORK)/reports) \
	OBJECTS_DIR=$(abspath $(TOP_WORK)/objects) \
	NUM_CORES=$(TOP_CORES) \
	TOP_SLICE_DIR=$(abspath $(TOP_SLICE_DIR)) \
	MAKE_TRACKS=$(abspath flow/bowerbird/tracks.tcl) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_SLICE_FILES = $(TOP_SLICE_DIR)/snoop_slice.lef $(TOP_SLICE_DIR)/snoop_slice_slow.lib $(TOP_SLICE_DIR)/snoop_slice_fast.lib \
	$(TOP_SLICE_DIR)/snoop_slice_typical.lib

# STAGES
# Each stage runs when the hash of its inputs differs from its stamp (flow/common/stages.mk).
TOP_DESIGN := bowerbird
TOP_STAGES := synth floorplan place cts grt route eco final
# The eco stage keeps the route's own database beside its result; a new route removes it.
TOP_PRODUCTS_route := results/5_route_unrepaired.odb

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-synth: | $(TOP_SLICE_FILES)
	$(call run_stage,TOP,synth,$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,results/1_synth.odb)

top-floorplan: top-synth
	$(call run_stage,TOP,floorplan,$(TOP_ORFS) do-floorplan,results/2_floorplan.odb)

top-place: top-floorplan
	$(call run_stage,TOP,place,$(TOP_ORFS) do-place,results/3_place.odb)

top-cts: top-place
	$(call run_stage,TOP,cts,$(TOP_ORFS) do-cts,results/4_cts.odb)

# The congestion maps of M5 and M7 go side by side into one small picture.
top-grt: top-cts
	$(call run_stage,TOP,grt,$(TOP_ORFS) do-5_1_grt,results/5_1_grt.odb)
	convert $(foreach layer,M5 M7,$(TOP_WORK)/reports/5_1_grt_congestion_$(layer).png) +append -resize 60% \
		$(TOP_WORK)/bowerbird_5_1_grt_congestion.png

top-route: top-grt
	$(call run_stage,TOP,route,$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,results/5_route.odb)

# ECO
# Setup, hold and slew left by the detailed route are repaired on the routed database
# (flow/common/eco.tcl). The final stage reads its result under the route's name.
# The clock-pin limits are read at SS, where the ECO times (flow/common/eco_clock.tcl).
# New clock leaves span at most 40 um (half the perimeter of their pins' box). Hold at the slices' inputs
# is repaired up to the slices' 25 ps minimum input delay budget, counted from their least register
# clock latency at FF, with 15 ps to spare (flow/common/eco_block_inputs.tcl).
# Only the nets that the repair touched are routed again; if that route fails or leaves a violation,
# the stage runs again with every signal net routed again (its first log is kept as 5_4_eco_touched.log).
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=3 ECO_SETUP_PASSES=12 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10 \
	ECO_CLOCK_SLEW=75 ECO_PORT_SKEW=40 ECO_CLOCK_WIRE_DELAY=0.4 ECO_CLOCK_BUFFER_DELAY=25 \
	ECO_CLOCK_DRIVER_LIMIT=12 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_CLOCK_PORT_EXCLUDE='scan_* test_mode' \
	ECO_CLOCK_CLUSTER_SPAN=40 ECO_UNWIRE=touched ECO_BLOCK_INPUTS='u_slice_*/*' ECO_BLOCK_CORNER=fast \
	ECO_BLOCK_CLOCK_FILE=$(abspath $(TOP_SLICE_DIR))/snoop_slice_clock_fast.txt ECO_BLOCK_INPUT_BUDGET=25 \
	ECO_BLOCK_INPUT_MARGIN=15
TOP_ECO = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	ECO_SOURCE=5_route_unrepaired.odb ECO_SDC=5_route.sdc ECO_RESULT=5_route.odb $(TOP_ECO_SETTINGS)
TOP_ECO_RUN = { $(TOP_ECO) || { mv $(TOP_WORK)/logs/5_4_eco.log $(TOP_WORK)/logs/5_4_eco_touched.log && \
	$(TOP_ECO) ECO_UNWIRE=all; }; }
TOP_UNREPAIRED = $(TOP_WORK)/results/5_route_unrepaired.odb
top-eco: top-route
	$(call run_stage,TOP,eco,{ [ -f $(TOP_UNREPAIRED) ] || cp $(TOP_WORK)/results/5_route.odb $(TOP_UNREPAIRED); } && $(TOP_ECO_RUN),results/5_route.odb,flow/common/eco.tcl flow/common/eco_repair.tcl flow/common/eco_clock.tcl flow/common/eco_extract.tcl flow/common/eco_block_inputs.tcl,$(TOP_ECO_SETTINGS))

# SLVT SWAP
# The final stage's hook swaps the cells named in TOP_VT_SWAP for their SLVT twins
# (flow/bowerbird/final_connect.tcl), with the SLVT views loaded in that stage only. top-route-12's
# ECO route left _46852_ (INVx3 on frag_line[2]) at 320.14 ps of slew against 320 ps at SS, and its
# final stage swapped it at commit 55e6648; top-route-13's ECO route left no slew over its limit, so
# the list is empty.
TOP_FINAL_SETTINGS = ASAP7_USE_VT='LVT SLVT' TOP_VT_SWAP=''

top-final: top-eco
	$(call run_stage,TOP,final,$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-finish do-gds,results/6_final.gds,,$(TOP_FINAL_SETTINGS))

# TRIAL: the final stage on a copy of the build whose route has not been through the eco stage, for
# figures while the eco stage runs; outside the stages. Point TOP_WORK at the copy.
.PHONY: top-final-trial
top-final-trial:
	$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-finish do-gds

# The eco stage outside the stages, on a build whose earlier stamps no longer match the sources, which
# make top-eco would rebuild from synthesis.
.PHONY: top-eco-trial
top-eco-trial:
	{ [ -f $(TOP_UNREPAIRED) ] || cp $(TOP_WORK)/results/5_route.odb $(TOP_UNREPAIRED); } && $(TOP_ECO)

# The slice's abstract comes from its own flow.
$(TOP_SLICE_FILES):
	$(MAKE) slice-abstract

# CHECKS AND PICTURE
.PHONY: top-early top-picture
top-early:
	signoff run signoff/bowerbird.toml --early $(TOP_WORK)/results/3_place.odb

TOP_PICTURE_SOURCE ?= 3_place
top-picture:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/bowerbird/picture.tcl) RUN_LOG_NAME_STEM=picture \
		TOP_PICTURE_SOURCE=$(TOP_PICTURE_SOURCE) TOP_PICTURE=$(abspath $(TOP_WORK))/bowerbird_$(TOP_PICTURE_SOURCE)

# BUMPS
# The bump feed points of the top's grid, for sign-off's [power] sources.
TOP_BUMPS_SOURCE ?= 6_final
.PHONY: top-bumps
top-bumps:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/bowerbird/bumps.tcl) RUN_LOG_NAME_STEM=bumps TOP_BUMPS_SOURCE=$(TOP_BUMPS_SOURCE)
	@echo "Bump feed points in $(TOP_WORK)/reports/power_sources.toml"

# TRIALS
# A trial script on the top's results, outside the stages; point TOP_WORK at a copy of the build.
TRIAL_SCRIPT ?= flow/bowerbird/trial_global_route.tcl
.PHONY: top-trial
top-trial:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TRIAL_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(TRIAL_SCRIPT)))
