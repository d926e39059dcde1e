# OWN CHECKS
# Each level is checked on its final database, or on its placed one until the final exists. Every
# check works on a copy under build/scripts, since the flows may rewrite their results meanwhile.
CHECKS_WORK := build/scripts
CHECKS_THREADS ?= 3
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_LIBRARIES := $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_OPENROAD = FLOW_HOME=$(CHECKS_FLOW_HOME) openroad -exit -no_init -no_splash -threads 1

level_database = $(or $(firstword $(wildcard build/$(1)/results/6_final.odb build/$(1)/results/3_place.odb)),build/$(1)/results/3_place.odb)
CHECKS_SLICE_DATABASE ?= $(call level_database,snoop_slice)
CHECKS_TOP_DATABASE ?= $(call level_database,bowerbird)

# $(1) database, $(2) folder: the copy is $(2)/design.odb, with the stage's SPEF beside it if there is one.
define copy_database
	@test -f $(1) || { echo "FAIL no database $(1)"; exit 1; }
	@mkdir -p $(2)
	cp $(1) $(2)/design.odb
	@rm -f $(2)/design.spef
	@if [ -f $(basename $(1)).spef ]; then cp $(basename $(1)).spef $(2)/design.spef; fi
endef

.PHONY: scan-shift scan-shift-bad scan-protocol-bad bist-ir bist-ir-bad bist-ir-top-bad slvt-share slvt-share-bad macro-margin macro-margin-bad ownership-map ownership-map-bad

# SCAN SHIFT
# The top is simulated with the slice's netlist in each of its four instances, so every chain of
# both levels is flushed from the top's ports.
SCAN_SHIFT = SCAN_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(CHECKS_FLOW_HOME) bash scripts/scan_shift/run.sh
scan-shift:
	$(SCAN_SHIFT) snoop_slice $(CHECKS_SLICE_DATABASE) $(CHECKS_WORK)/scan_shift/snoop_slice
	$(SCAN_SHIFT) bowerbird $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/scan_shift/bowerbird $(CHECKS_WORK)/scan_shift/snoop_slice

# The check must reject a slice netlist in which two registers have their scan inputs exchanged,
# while the chains' lengths still come from the untouched database.
SCAN_BAD_CASE := tests/cases/scan_shift_bad
scan-shift-bad:
	@mkdir -p $(CHECKS_WORK)/scan_shift; log=$(CHECKS_WORK)/scan_shift/bad.log; \
	SCAN_SWAP_LINKS=$(SCAN_BAD_CASE)/links.txt $(SCAN_SHIFT) snoop_slice $(CHECKS_SLICE_DATABASE) \
		$(CHECKS_WORK)/scan_shift/bad > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "scan shift check passed a netlist with exchanged links"; exit 1; fi; \
	grep -q '^Scan inputs exchanged' $$log || { echo "the link edit was not applied"; exit 1; }; \
	grep -qE '^FAIL scan_in\[[0-9]+\]: scan_out\[[0-9]+\] (repeats|never)' $$log || { echo "the check failed for another reason"; exit 1; }; \
	echo "scan shift check rejected the netlist with exchanged links"

# The bench must stop at its scan_enable assertion when it switches the enable with rising edges 1 ns
# apart, the functional period, and when it switches 10 ps after an edge. Every chain is flushed
# before the capture, so each case must fail at the assertion and nowhere else.
comma := ,
# $(1) case, $(2) setting, $(3) the bench's line for the setting, $(4) the side of the edge in the message
define scan_protocol_case
	@mkdir -p $(CHECKS_WORK)/scan_shift; log=$(CHECKS_WORK)/scan_shift/protocol_$(1).log; \
	$(2) $(SCAN_SHIFT) snoop_slice $(CHECKS_SLICE_DATABASE) $(CHECKS_WORK)/scan_shift/protocol_$(1) > $$log 2>&1; status=$$?; \
	grep -E '^(capture|FAIL|SCAN SHIFT)|%Error' $$log; \
	if [ $$status -eq 0 ]; then echo "scan shift check passed a bench that broke the scan_enable protocol ($(1))"; exit 1; fi; \
	grep -qF 'capture: $(3)' $$log || { echo "the bench did not take the $(1) setting"; exit 1; }; \
	grep -q '^scan_in\[[0-9]*\]: flushed' $$log || { echo "the check failed before the flush"; exit 1; }; \
	! grep -q '^FAIL scan_in' $$log || { echo "the check failed for another reason"; exit 1; }; \
	grep -qE '%Error: .*Assertion failed .*: scan_enable changed [0-9.]+ ns $(4) the rising edge' $$log \
		|| { echo "the check failed for another reason"; exit 1; }; \
	echo "scan_enable assertion stopped the $(1) case"
endef

scan-protocol-bad:
	$(call scan_protocol_case,period,SCAN_CAPTURE_PERIOD=1000,scan_enable switches 0.100 ns after a rising edge$(comma) with rising edges 1.000 ns apart,before)
	$(call scan_protocol_case,delay,SCAN_SWITCH_DELAY=10,scan_enable switches 0.010 ns after a rising edge$(comma) with rising edges 10.000 ns apart,after)

# BIST IR
# Every macro runs BIST at once. The slice is fed over its M6 pins and the top at its bumps, and the
# top draws for each slice the power that the slice's run measured. The top runs even when the
# slice misses its limit, since the slice's power stands either way.
BIST_IR = FLOW_HOME=$(CHECKS_FLOW_HOME) bash scripts/bist_ir/run.sh
bist-ir:
	@status=0; \
	$(BIST_IR) snoop_slice $(CHECKS_SLICE_DATABASE) $(CHECKS_WORK)/bist_ir/snoop_slice || status=1; \
	$(BIST_IR) bowerbird $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/bist_ir/bowerbird $(CHECKS_WORK)/bist_ir/snoop_slice || status=1; \
	exit $$status

# The check must fail the slice when every macro draws five times its BIST power.
bist-ir-bad:
	@mkdir -p $(CHECKS_WORK)/bist_ir; log=$(CHECKS_WORK)/bist_ir/bad.log; \
	IR_SCALE=5 $(BIST_IR) snoop_slice $(CHECKS_SLICE_DATABASE) $(CHECKS_WORK)/bist_ir/bad > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "BIST IR check passed macros at five times their power"; exit 1; fi; \
	grep -q '^8 macros in BIST at .* (scale 5)' $$log || { echo "the scale was not applied"; exit 1; }; \
	grep -qE '^FAIL (VDD|VSS): worst drop .* over the limit of 1.0%' $$log || { echo "the check failed for another reason"; exit 1; }; \
	echo "BIST IR check rejected macros at five times their power"

# The check must refuse the top when every bump point is moved 2.7 um east, half the strap pitch,
# onto a strap of the other rail. The solver would tie each such point to the nearest node of its
# own rail and give a drop all the same. The slice's run must have written its power first.
bist-ir-top-bad:
	@mkdir -p $(CHECKS_WORK)/bist_ir; log=$(CHECKS_WORK)/bist_ir/top_bad.log; \
	IR_SOURCE_SHIFT=2.7 $(BIST_IR) bowerbird $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/bist_ir/top_bad \
		$(CHECKS_WORK)/bist_ir/snoop_slice > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "BIST IR check passed the top with its bump points off their rail's straps"; exit 1; fi; \
	[ $$(grep -c '^V[DS][DS] has [0-9]* supply points in .* (shift 2.7 um)' $$log) -eq 2 ] || { echo "the shift was not applied"; exit 1; }; \
	[ $$(grep -cE '^FAIL (VDD|VSS): ([0-9]+) of its \2 supply points lie on no M9 wire of \1' $$log) -eq 2 ] \
		|| { echo "the check failed for another reason"; exit 1; }; \
	echo "BIST IR check refused the top with its bump points off their rail's straps"

# SLVT SHARE
SLVT_SHARE = $(CHECKS_OPENROAD) scripts/slvt_share.tcl
slvt-share:
	$(call copy_database,$(CHECKS_SLICE_DATABASE),$(CHECKS_WORK)/slvt_share/snoop_slice)
	$(call copy_database,$(CHECKS_TOP_DATABASE),$(CHECKS_WORK)/slvt_share/bowerbird)
	SLVT_DATABASE=$(CHECKS_WORK)/slvt_share/snoop_slice/design.odb $(SLVT_SHARE)
	SLVT_DATABASE=$(CHECKS_WORK)/slvt_share/bowerbird/design.odb $(SLVT_SHARE)

# Three SLVT cells among eight logic cells (37.5%), beside taps, fill and decap that would bring the
# share under 25% if they were counted.
slvt-share-bad:
	@mkdir -p $(CHECKS_WORK)/slvt_share; log=$(CHECKS_WORK)/slvt_share/bad.log; \
	SLVT_DATABASE=tests/cases/slvt_share_bad/cells.def $(SLVT_SHARE) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "SLVT check passed a 37.5% share"; exit 1; fi; \
	grep -q '^FAIL SLVT share 37.50% is over the limit of 25.00%' $$log || { echo "the check failed for another reason"; exit 1; }; \
	echo "SLVT check rejected the bad cell list"

# MACRO MARGIN
CHECKS_CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(addprefix $(CHECKS_LIBRARIES)/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_*.lib.gz INVBUF_$(vt)_SS_nldm_*.lib.gz OA_$(vt)_SS_nldm_*.lib.gz SEQ_$(vt)_SS_nldm_2*.lib \
	SIMPLE_$(vt)_SS_nldm_*.lib.gz))))
MACRO_MARGIN = PLATFORM_DIR=$(CHECKS_FLOW_HOME)/platforms/asap7 $(CHECKS_OPENROAD) scripts/macro_margin.tcl
SLICE_MARGIN = MARGIN_LIBERTY="$(CHECKS_CELL_LIBERTY) $(CHECKS_LIBRARIES)/fakeram7_256x34.lib" \
	MARGIN_SDC=constraints/snoop_slice/func.sdc MARGIN_WIRE_RC=flow/snoop_slice/wire_rc.tcl MARGIN_MACRO=fakeram7_256x34

# The top reads the slice through its abstract's slow view, copied with the database.
macro-margin:
	$(call copy_database,$(CHECKS_SLICE_DATABASE),$(CHECKS_WORK)/macro_margin/snoop_slice)
	$(call copy_database,$(CHECKS_TOP_DATABASE),$(CHECKS_WORK)/macro_margin/bowerbird)
	cp build/snoop_slice/snoop_slice_slow.lib $(CHECKS_WORK)/macro_margin/bowerbird/snoop_slice_slow.lib
	@echo "Macro margin of snoop_slice"
	@MARGIN_DATABASE=$(CHECKS_WORK)/macro_margin/snoop_slice/design.odb MARGIN_SPEF=$(CHECKS_WORK)/macro_margin/snoop_slice/design.spef \
		MARGIN_WORK=$(CHECKS_WORK)/macro_margin/snoop_slice $(SLICE_MARGIN) $(MACRO_MARGIN)
	@echo "Macro margin of bowerbird"
	@MARGIN_DATABASE=$(CHECKS_WORK)/macro_margin/bowerbird/design.odb MARGIN_SPEF=$(CHECKS_WORK)/macro_margin/bowerbird/design.spef \
		MARGIN_LIBERTY="$(CHECKS_CELL_LIBERTY) $(CHECKS_LIBRARIES)/fakeregfile_128x64.lib $(CHECKS_WORK)/macro_margin/bowerbird/snoop_slice_slow.lib" \
		MARGIN_SDC=constraints/bowerbird/func.sdc MARGIN_WIRE_RC=$(CHECKS_FLOW_HOME)/platforms/asap7/setRC.tcl \
		MARGIN_MACRO=fakeregfile_128x64 MARGIN_WORK=$(CHECKS_WORK)/macro_margin/bowerbird $(MACRO_MARGIN)

# The check must fail the slice when 2000 ps is asked of every macro pin, a bound that it misses.
macro-margin-bad:
	$(call copy_database,$(CHECKS_SLICE_DATABASE),$(CHECKS_WORK)/macro_margin/bad)
	@log=$(CHECKS_WORK)/macro_margin/bad.log; \
	MARGIN_LIMIT=2000 MARGIN_DATABASE=$(CHECKS_WORK)/macro_margin/bad/design.odb MARGIN_SPEF=$(CHECKS_WORK)/macro_margin/bad/design.spef \
		MARGIN_WORK=$(CHECKS_WORK)/macro_margin/bad $(SLICE_MARGIN) $(MACRO_MARGIN) > $$log 2>&1; status=$$?; \
	grep -E '^(FAIL|Parasitics|u_|MACRO|[0-9]+ macro)' $$log; \
	if [ $$status -eq 0 ]; then echo "macro margin check passed a 2000 ps bound"; exit 1; fi; \
	grep -q 'below the required 2000.0 ps' $$log || { echo "the check failed for another reason"; exit 1; }; \
	echo "macro margin check rejected the 2000 ps bound"

# OWNERSHIP MAP
# The summary is committed and the full table stays in the build folder.
OWNERSHIP_SUMMARY ?= scripts/ownership_map/ownership_map.rst
OWNERSHIP_WORK := $(CHECKS_WORK)/ownership_map
# Macros in the whole design: eight in each slice and nine in the top.
OWNERSHIP_MACROS := 41
ownership-map:
	rm -rf $(OWNERSHIP_WORK)
	$(call copy_database,$(CHECKS_SLICE_DATABASE),$(OWNERSHIP_WORK)/snoop_slice)
	$(call copy_database,$(CHECKS_TOP_DATABASE),$(OWNERSHIP_WORK)/bowerbird)
	SCAN_DATABASE=$(OWNERSHIP_WORK)/snoop_slice/design.odb SCAN_WORK=$(OWNERSHIP_WORK)/snoop_slice \
		$(CHECKS_OPENROAD) scripts/scan_shift/chains.tcl > $(OWNERSHIP_WORK)/snoop_slice/chains.log 2>&1 \
		|| { grep FAIL $(OWNERSHIP_WORK)/snoop_slice/chains.log | head; exit 1; }
	SCAN_DATABASE=$(OWNERSHIP_WORK)/bowerbird/design.odb SCAN_WORK=$(OWNERSHIP_WORK)/bowerbird \
		SCAN_BLOCK_CHAINS=$(OWNERSHIP_WORK)/snoop_slice/chains.txt \
		$(CHECKS_OPENROAD) scripts/scan_shift/chains.tcl > $(OWNERSHIP_WORK)/bowerbird/chains.log 2>&1 \
		|| { grep FAIL $(OWNERSHIP_WORK)/bowerbird/chains.log | head; exit 1; }
	MAP_DATABASE=$(OWNERSHIP_WORK)/snoop_slice/design.odb MAP_WORK=$(OWNERSHIP_WORK)/snoop_slice \
		$(CHECKS_OPENROAD) scripts/ownership_map/bist.tcl
	MAP_DATABASE=$(OWNERSHIP_WORK)/bowerbird/design.odb MAP_WORK=$(OWNERSHIP_WORK)/bowerbird \
		$(CHECKS_OPENROAD) scripts/ownership_map/bist.tcl
	tclsh scripts/ownership_map/write_map.tcl $(OWNERSHIP_WORK)/snoop_slice $(OWNERSHIP_WORK)/bowerbird \
		$(OWNERSHIP_SUMMARY) $(OWNERSHIP_WORK)/ownership.csv \
		$(basename $(notdir $(CHECKS_SLICE_DATABASE))) $(basename $(notdir $(CHECKS_TOP_DATABASE))) $(OWNERSHIP_MACROS)

# The map must disagree with a slice netlist that holds one flop more than its database, on the
# traces of the last ownership-map run.
OWNERSHIP_BAD_CASE := tests/cases/ownership_map_bad
OWNERSHIP_BAD_WORK := $(CHECKS_WORK)/ownership_map_bad
ownership-map-bad:
	@for level in snoop_slice bowerbird; do \
		test -f $(OWNERSHIP_WORK)/$$level/bist.txt || { echo "no traces of $$level in $(OWNERSHIP_WORK): run make ownership-map first"; exit 1; }; \
	done
	rm -rf $(OWNERSHIP_BAD_WORK)
	mkdir -p $(OWNERSHIP_BAD_WORK)
	for level in snoop_slice bowerbird; do \
		mkdir -p $(OWNERSHIP_BAD_WORK)/$$level; \
		cp $(OWNERSHIP_WORK)/$$level/*.txt $(OWNERSHIP_WORK)/$$level/netlist.v $(OWNERSHIP_BAD_WORK)/$$level/; \
	done
	sed -i -f $(OWNERSHIP_BAD_CASE)/edit.sed $(OWNERSHIP_BAD_WORK)/snoop_slice/netlist.v
	@if cmp -s $(OWNERSHIP_WORK)/snoop_slice/netlist.v $(OWNERSHIP_BAD_WORK)/snoop_slice/netlist.v; then \
		echo "the bad case's edit matched nothing"; exit 1; fi
	@log=$(OWNERSHIP_BAD_WORK)/map.log; \
	tclsh scripts/ownership_map/write_map.tcl $(OWNERSHIP_BAD_WORK)/snoop_slice $(OWNERSHIP_BAD_WORK)/bowerbird \
		$(OWNERSHIP_BAD_WORK)/ownership_map.rst $(OWNERSHIP_BAD_WORK)/ownership.csv bad bad $(OWNERSHIP_MACROS) > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "ownership map passed a netlist with an extra flop"; exit 1; fi; \
	grep -qE '^FAIL registers: [0-9]+ in the map, [0-9]+ in the netlists' $$log || { echo "the map failed for another reason"; exit 1; }; \
	test ! -f $(OWNERSHIP_BAD_WORK)/ownership_map.rst || { echo "the map was written despite the failure"; exit 1; }; \
	echo "ownership map rejected the netlist with an extra flop"

# ECO PATCHES
# The top's eco stage must pass the detailed router's patches on to the final stage, in the path that
# repairs and in the one that copies the route on.
.PHONY: eco-patches eco-patches-bad
# A trial of the stage on another routed database names its own files and flow.
ECO_PATCHES_SOURCE ?= build/bowerbird/results/5_route_unrepaired.odb
ECO_PATCHES_SDC ?= build/bowerbird/results/5_route.sdc
ECO_PATCHES_RESULT ?= build/bowerbird/results/5_route.odb
ECO_PATCHES_LOG ?= build/bowerbird/logs/5_4_eco.log
ECO_PATCHES_ORFS ?= $(TOP_ORFS)
eco-patches:
	bash scripts/eco_patches/check.sh $(ECO_PATCHES_SOURCE) $(ECO_PATCHES_RESULT) $(ECO_PATCHES_LOG)

# The check must reject a database that was written after its extraction, as the stage once did.
ECO_PATCHES_BAD_WORK := $(CHECKS_WORK)/eco_patches_bad
eco-patches-bad:
	rm -rf $(ECO_PATCHES_BAD_WORK); mkdir -p $(ECO_PATCHES_BAD_WORK)/results $(ECO_PATCHES_BAD_WORK)/logs
	cp $(ECO_PATCHES_SOURCE) $(ECO_PATCHES_BAD_WORK)/results/source.odb
	cp $(ECO_PATCHES_SDC) $(ECO_PATCHES_BAD_WORK)/results/source.sdc
	$(ECO_PATCHES_ORFS) RESULTS_DIR=$(abspath $(ECO_PATCHES_BAD_WORK)/results) LOG_DIR=$(abspath $(ECO_PATCHES_BAD_WORK)/logs) \
		REPORTS_DIR=$(abspath $(ECO_PATCHES_BAD_WORK)/reports) run RUN_SCRIPT=$(abspath tests/cases/eco_patches_bad/write_after_extraction.tcl) \
		RUN_LOG_NAME_STEM=bad ECO_SOURCE=source.odb ECO_SDC=source.sdc ECO_RESULT=result.odb
	echo "ECO: setup, hold and slew meet their margins, nothing to repair." > $(ECO_PATCHES_BAD_WORK)/logs/bad_stage.log
	@log=$(ECO_PATCHES_BAD_WORK)/check.log; \
	bash scripts/eco_patches/check.sh $(ECO_PATCHES_BAD_WORK)/results/source.odb \
		$(ECO_PATCHES_BAD_WORK)/results/result.odb $(ECO_PATCHES_BAD_WORK)/logs/bad_stage.log > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "eco patch check passed a database written after its extraction"; exit 1; fi; \
	grep -q 'does not hold the router.s patches' $$log || { echo "the check failed for another reason"; exit 1; }; \
	echo "eco patch check rejected the database written after its extraction"

# TOP IR
# The top's static drop in its sign-off run's power, with each slice's current entering the top at
# the top's vias onto its pins as the slice's own sign-off solution spreads it. It reads both
# sign-off runs.
TOP_IR_SIGNOFF ?= build/signoff/bowerbird
TOP_IR_BLOCK_SIGNOFF ?= build/signoff/snoop_slice
TOP_IR = FLOW_HOME=$(CHECKS_FLOW_HOME) bash scripts/top_ir/run.sh
.PHONY: top-ir top-ir-bad
top-ir:
	$(TOP_IR) $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/top_ir/good $(TOP_IR_SIGNOFF) $(TOP_IR_BLOCK_SIGNOFF)

# The check must refuse the slices' currents moved 2.7 um north, half the pitch of the slice's pins,
# where they lie between its pins.
top-ir-bad:
	@mkdir -p $(CHECKS_WORK)/top_ir; log=$(CHECKS_WORK)/top_ir/bad.log; \
	IR_BLOCK_SHIFT=2.7 $(TOP_IR) $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/top_ir/bad $(TOP_IR_SIGNOFF) $(TOP_IR_BLOCK_SIGNOFF) \
		> $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "top IR check passed slice currents off the slice's pins"; exit 1; fi; \
	grep -q '^Block vias taken at their own places (shift 2.7 um in y)' $$log || { echo "the shift was not applied"; exit 1; }; \
	[ $$(grep -cE '^FAIL u_slice_[a-z]+: [0-9]+ of the block.s V[DS][DS] vias lie under no pin' $$log) -eq 8 ] \
		|| { echo "the check failed for another reason"; exit 1; }; \
	echo "top IR check refused slice currents off the slice's pins"
