export DESIGN_NAME = bowerbird
export DESIGN_NICKNAME = bowerbird
export PLATFORM = asap7

export TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
# Hooks that both levels use.
export FLOW_COMMON := $(abspath $(TOP_FLOW)/../common)

# SOURCES
# The RTL list is design.json's, so the flow and sign-off read the same files. The macro models only
# declare ports: slang wants every module that the slice's body names, although the slice and both
# macros are black boxes here, bound to their Liberty views.
export VERILOG_FILES := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json)) \
                       $(TOP_ROOT)/models/fakeram7_256x34.sv $(TOP_ROOT)/models/fakeregfile_128x64.sv
export SDC_FILE = $(TOP_ROOT)/constraints/bowerbird/func.sdc

# ORFS unsets SDC_FILE before the hooks run, and post_cts.tcl reads the constraints again.
export TOP_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl

# SLICE VIEWS
TOP_SLICE_DIR ?= $(TOP_ROOT)/build/snoop_slice
export SLICE_LEF = $(TOP_SLICE_DIR)/snoop_slice.lef
export SLICE_SLOW_LIB = $(TOP_SLICE_DIR)/snoop_slice_slow.lib
export SLICE_FAST_LIB = $(TOP_SLICE_DIR)/snoop_slice_fast.lib
# The mean clock latency of the slice's registers behind its clk pin at SS, from the slice's views.
export SLICE_CLOCK_FILE ?= $(TOP_SLICE_DIR)/snoop_slice_clock_slow.txt

# The slice's layout is its routed run's, whichever views the top is placed against.
export SLICE_GDS ?= $(TOP_ROOT)/build/snoop_slice/results/6_final.gds

# MACROS
REGFILE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(REGFILE_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_FAST_LIB)

# SYNTHESIS
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The core is two slices and the spine across and two slices and the channel up, read from the
# slice's abstract, inside a margin that keeps the edge pins clear of the slices and the straps.
export SPINE_WIDTH = 90
export SLICE_CHANNEL = 10
export EDGE_MARGIN = 1.08
CORE_SIZE := $(shell awk -v spine=$(SPINE_WIDTH) -v channel=$(SLICE_CHANNEL) \
  '/^ *SIZE/ { printf "%.3f %.3f", 2 * $$2 + spine, 2 * $$4 + channel; exit }' $(SLICE_LEF))
export CORE_AREA := $(EDGE_MARGIN) $(EDGE_MARGIN) $(shell echo $(CORE_SIZE) $(EDGE_MARGIN) | awk '{ printf "%.3f %.3f", $$1 + $$3, $$2 + $$3 }')
export DIE_AREA := 0 0 $(shell echo $(CORE_SIZE) $(EDGE_MARGIN) | awk '{ printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3 }')
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_release.tcl

# Width of the channel between the two register-file columns, in um: both columns' pins open onto it.
export REGFILE_CHANNEL = 20

# PLACEMENT
export PLACE_DENSITY = 0.45

# Cell density in the fences of the two pass-through stages, and their distance from the edge in um.
# The strip between the north edge and its fence takes the port buffers of the north inputs and their
# hold buffers, which the fence keeps out: 5.4 um left its rows full (cell area 100% of the free
# area in 5 um bins along the whole edge after the tree, top-route-6, flow/bowerbird/density_report.tcl).
export PASS_FENCE_DENSITY = 0.3
export PASS_FENCE_OFFSET = 8.1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
# Flops a chain: planned, and the most allowed.
export SCAN_CHAIN_PLAN = 330
export SCAN_CHAIN_LIMIT = 360
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/spine_cut.tcl

export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/port_heights.tcl
# improve_placement moves fenced flops out of their fences (DPL-0008), so only the legalizer runs.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# CLOCK TREE
# Timing is repaired in post_cts.tcl, once the port budgets count from the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# One tree for registers and clock gates alike (-no_insertion_delay): by default the gates join the
# slices on a macro tree balanced apart from the registers, which clocked the gated registers 160 ps
# ahead of the free ones (top-cts-2). clock_balance.tcl then hangs the slices ahead and delays the
# early groups of clock pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
# clock_balance.tcl delays every group of clock pins more than the tolerance ahead of the arrival at
# the percentile, and moves the gates more than the tolerance behind it up the tree.
export CLOCK_BALANCE_PERCENTILE = 50
export CLOCK_BALANCE_TOLERANCE = 10
# The slices' registers must meet the target within the port budgets' 10 ps tolerance. A BUFx2 at a
# slice's clock pin adds about 25 ps, so a pin is delayed only when it is more than half that early.
export SLICE_CLOCK_TOLERANCE = 12
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
# Signals route on M2 to M7, and M8 and M9 carry the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# Every global route of the stage may end with overflow (pre_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
# The antenna repair after the route left the router without routes on the overflowed design, and the
# stage stopped at the next parasitic estimate (EST-0005, top-route-3). It had found no violation
# there (ANT-0002), and sign-off's antenna check reads the routed top.
export SKIP_ANTENNA_REPAIR = 1
# The flow's repairs after the global route leave an incremental route that has not ended within 45
# minutes (top-grt-8, top-grt-9). grt_repair.tcl repairs inside an incremental route of its own.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl

# The detailed route runs to the router's own end. Its rounds after the tenth took 2 to 4 minutes and
# still gained about 30% each in top-route-2, which stopped after ten. A repair of antenna violations
# after it would route again from the start.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL
# The supply pins of the dont-touch port cells are connected before the final database is written.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_connect.tcl

# TIMING REPAIR
# Hold is repaired to 10 ps. A scan shift path from one register's QN to its neighbour's SI has about
# 16 ps at FF on a balanced tree, so a margin of 20 put a buffer on nearly every one of the top's
# 11,700 (10,631 hold buffers and the resizer's buffer limit in a trial on the balanced tree).
export HOLD_SLACK_MARGIN = 10
# Setup is repaired after the clock tree and after the global route to 25 ps over the target: the worst
# setup slack fell from the global route to the extraction of the detailed route by 26 ps in top-route-10
# (+14.5 to -11.5 ps) and by 36.5 ps in top-route-11 (-14.3 to -50.8 ps).
export SETUP_SLACK_MARGIN = 25
