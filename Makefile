# BUILD SETTINGS
SHELL := /bin/bash
JOBS ?= 8

.PHONY: test lock bench workload-seeds rewrite-workload latency latency-bad early floorplan-check model signoff

include flow/common/stages.mk
-include flow/snoop_slice.mk
-include flow/bowerbird.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include scripts/handoff.mk

# CI
test:
	bash scripts/ci_checks.sh

lock:
	signoff lock

# FUNCTION
bench:
	signoff run signoff/snoop_slice.toml --only lock,design,bench --out build/signoff/snoop_slice.bench -j $(JOBS)
	signoff run signoff/bowerbird.toml --only lock,design,bench --out build/signoff/bowerbird.bench -j $(JOBS)

# WORKLOAD SEEDS
# The workload run over seeds 1 to 40, on the top's bench as make bench leaves it.
WORKLOAD_BENCH ?= build/signoff/bowerbird.bench/bench/obj/bench

workload-seeds:
	bash scripts/workload_seeds/run.sh $(WORKLOAD_BENCH) build/workload_seeds

# The rewrite workload over seeds 1 to 8 on the same bench. A low figure is reported, and only a failed
# run fails the target.
REWRITE_WORK ?= build/rewrite_workload
REWRITE_RUNS ?= 8

rewrite-workload:
	bash scripts/workload_seeds/run.sh $(WORKLOAD_BENCH) $(REWRITE_WORK) rewrite_workload 8 $(REWRITE_RUNS)

# LATENCY
# Splitter output register to the completion unit's result register, no snoop, no contention.
LATENCY_BOUND ?= 7

latency:
	bash scripts/latency/latency.sh $(LATENCY_BOUND)

# The script must report every case over a bound of 3 cycles.
latency-bad:
	@mkdir -p build/latency
	@if bash scripts/latency/latency.sh 3 > build/latency/bad.log 2>&1; then \
		cat build/latency/bad.log; echo "latency check passed a bound of 3 cycles"; exit 1; fi
	@cat build/latency/bad.log
	grep -q 'exceed' build/latency/bad.log

# MODELS
model:
	$(MAKE) -C murphi all

# RESET CHECK
.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck:
	bash scripts/reset_xcheck/run.sh . build/reset_xcheck/good

# The check must reject a copy of the RTL whose completion register has lost its reset.
XCHECK_BAD_CASE := tests/cases/reset_xcheck_bad
reset-xcheck-bad:
	rm -rf build/reset_xcheck/bad
	mkdir -p build/reset_xcheck/bad/source
	cp -r rtl models design.json build/reset_xcheck/bad/source/
	sed -i -f $(XCHECK_BAD_CASE)/edit.sed build/reset_xcheck/bad/source/$$(cat $(XCHECK_BAD_CASE)/file.txt)
	@if cmp -s rtl/$$(basename $$(cat $(XCHECK_BAD_CASE)/file.txt)) build/reset_xcheck/bad/source/$$(cat $(XCHECK_BAD_CASE)/file.txt); then \
		echo "the bad case's edit matched nothing"; exit 1; fi
	@if bash scripts/reset_xcheck/run.sh build/reset_xcheck/bad/source build/reset_xcheck/bad/work; then \
		echo "reset check passed a bad design"; exit 1; fi
	grep -q 'unknown control output' build/reset_xcheck/bad/work/sim.log

# SIGN-OFF
# Both levels from their sources to GDS (each stage reruns only when its inputs changed), the whole
# sign-off run of each level in every mode, and the project's own checks, each beside the case it
# must reject. Every step runs even when one before it failed; the target fails if any did, and
# build/signoff/summary.txt lists each step's outcome.
# The flows' thread counts are pinned in flow/snoop_slice.mk and flow/bowerbird.mk; this one is for the
# sign-off runs and checks, whose figures do not depend on it.
SIGNOFF_THREADS ?= 8
OWN_CHECKS := reset-xcheck reset-xcheck-bad latency latency-bad scan-shift scan-shift-bad scan-protocol-bad bist-ir bist-ir-bad bist-ir-top-bad \
	slvt-share slvt-share-bad macro-margin macro-margin-bad flat-timing flat-timing-bad \
	top-ir top-ir-bad port-budgets port-budgets-bad slice-utilization slice-utilization-bad slice-lef-check \
	ownership-map ownership-map-bad handoff handoff-bad pin-order pin-order-bad eco-patches eco-patches-bad
signoff:
	$(MAKE) slice-abstract
	$(MAKE) top-final
	@mkdir -p build/signoff; summary=build/signoff/summary.txt; : > $$summary; status=0; \
	for level in snoop_slice bowerbird; do \
		if signoff run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_THREADS); then \
			echo "PASS signoff run $$level" >> $$summary; \
		else echo "FAIL signoff run $$level" >> $$summary; status=1; fi; \
	done; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then echo "PASS $$check" >> $$summary; \
		else echo "FAIL $$check" >> $$summary; status=1; fi; \
	done; \
	cat $$summary; exit $$status
