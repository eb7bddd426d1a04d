# Cancrinite-BF build: make ci for the landing checks, make signoff for the full run
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp
NUM_THREADS ?= 8
export NUM_THREADS

SIGNOFF_LEVELS := bank_partition cancrinite_bf

help:
	@echo "make ci        landing checks: lock, design, bench, mutants, partition flow to global placement, early sign-off"
	@echo "make model     protocol model checks (rumur)"
	@echo "make bench     the bench on the RTL through signoff"
	@echo "make place     both levels through placement"
	@echo "make signoff   every level to GDS, then the sign-off command and the project's own scripts"

-include flow/flow.mk
-include flow/*/block.mk
-include protocol/model.mk
include tests/tests.mk
include flow/own/own.mk
include flow/handoff/handoff.mk

# FUNCTION
bench:
	signoff run signoff/cancrinite_bf.toml --only lock,design,bench --out build/signoff/bench

place: place-bank_partition place-cancrinite_bf

# LANDING CHECKS
# Mutants and the partition's flow to global placement run on every landing,
# with the early sign-off of both levels and the floorplan target script.
ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/cancrinite_bf.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	signoff run signoff/bank_partition.toml -j $(NUM_THREADS) --only lock,design --out build/signoff/ci-partition

ci-flow: ci-bank_partition place-bank_partition
	CHECK_DB=build/bank_partition/4_placed.odb BLOCK=bank_partition $(OPENROAD) -no_init -exit flow/checks/floorplan_targets.tcl

ci-early: build/bank_partition/4_placed.odb build/bank_partition/early_views.done build/cancrinite_bf/synth.v
	signoff run signoff/bank_partition.toml -j $(NUM_THREADS) --early build/bank_partition/4_placed.odb --out build/signoff/early-bank_partition
	signoff run signoff/cancrinite_bf.toml -j $(NUM_THREADS) -D views=build/bank_partition/early_views \
	    --early build/cancrinite_bf/synth.v --out build/signoff/early-cancrinite_bf

# FULL SIGN-OFF
# Every level to GDS, then the command on each level and the project's own scripts. The partition's sign-off and own
# scripts run beside the top's flow, on SIGNOFF_SIDE_JOBS threads, and end before the top's sign-off starts, because
# the top's levels check reads the partition's verdict. The top's own scripts run beside its sign-off. A step that
# fails leaves its line in the summary and the rest go on; the target fails at the end if any step failed. The builds
# route on where timing is still open at global route (ROUTE_OPEN_TIMING, flow/common/route.tcl), with a warning in
# the stage's log, so that the ECO repairs what the route leaves and sign-off judges every level; a stage made alone
# stops there.
SIGNOFF_SUMMARY := build/signoff/summary.txt
# The top's idle-power bench takes about 20 GB to build, as the top's sign-off does, so it runs after the sign-off
# and the top's other own checks run beside it.
TOP_BESIDE_SIGNOFF := $(addprefix own-,$(addsuffix -cancrinite_bf,$(filter-out idle-power,$(PHYSICAL_CHECKS_cancrinite_bf))))
SIGNOFF_SIDE_JOBS ?= 6

signoff:
	@mkdir -p build/signoff; : > $(SIGNOFF_SUMMARY)
	@step() { name=$$1; shift; echo "== $$name started $$(date +%H:%M)"; \
	    if "$$@" > build/signoff/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	    tail -n 3 build/signoff/$$name.log; echo "$$name: $$result ($$(date +%H:%M))" | tee -a $(SIGNOFF_SUMMARY); }; \
	step build-bank_partition env ROUTE_OPEN_TIMING=1 $(MAKE) final-bank_partition views-bank_partition; \
	{ step signoff-bank_partition signoff run signoff/bank_partition.toml -j $(SIGNOFF_SIDE_JOBS); \
	  step own-simulation-bank_partition $(MAKE) -k own-scan-bank_partition own-four-state own-random-init own-depth8; \
	  step own-physical-bank_partition $(MAKE) own-physical-bank_partition; } & side=$$!; \
	step build-cancrinite_bf env ROUTE_OPEN_TIMING=1 $(MAKE) final-cancrinite_bf; \
	wait $$side; \
	{ step own-simulation-cancrinite_bf $(MAKE) own-scan-cancrinite_bf; \
	  step own-physical-cancrinite_bf $(MAKE) -k $(TOP_BESIDE_SIGNOFF); } & side=$$!; \
	step signoff-cancrinite_bf signoff run signoff/cancrinite_bf.toml -j $(NUM_THREADS); \
	wait $$side; \
	step own-idle-power-cancrinite_bf $(MAKE) own-idle-power-cancrinite_bf; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -h "^SIGNOFF" build/signoff/signoff-$$level.log | sed "s/^/$$level: /" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo; cat $(SIGNOFF_SUMMARY); ! grep -q ": FAIL" $(SIGNOFF_SUMMARY)

.PHONY: help bench place ci ci-function ci-flow ci-early signoff
