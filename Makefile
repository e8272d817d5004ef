# Jabbah-LOC build: models, bench, sign-off and the back end of both levels
BUILD_DIR ?= build
JOBS ?= 6

.PHONY: help model model-check bench signoff-function ci ci-top-early-box signoff signoff-walker signoff-top own-checks

help:
	@echo "make model           Murphi protocol models (outside CI)"
	@echo "make model-check     reference model self-test and generated cases"
	@echo "make bench           every testbench run in both simulators"
	@echo "make ci              what .ci/run runs"
	@echo "make signoff         both levels and the 1.0 GHz grade to GDS, sign-off of all four configurations, own checks"
	@echo "make walker-place    walker through placement (see flow/flow.mk for every stage)"
	@echo "make top-place       top through placement (see flow/top.mk)"

model:
	$(MAKE) -C model model

model-check:
	$(MAKE) -C model check

signoff-function: src
	signoff run signoff/jloc_walker.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD_DIR)/signoff/walker_function
	signoff run signoff/jloc_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD_DIR)/signoff/top_function

ci:
	bash scripts/ci.sh

# CI's early sign-off of the top runs on a synthesis that keeps the walkers as boxes without timing views, so that it
# needs no walker layout. The sign-off then judges the top's own constraints and leaves paths into the walkers out.
CI_TOP = $(BUILD_DIR)/ci_top
ci-top-early-box:
	@mkdir -p $(CI_TOP)
	DESIGN=jloc_top FILE_LIST=$(RTL_FILE_LIST) SDC_FILE=constraints/jloc_top.sdc LIB_FILES="$(LIBS_SLOW)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DONT_USE="$(DONT_USE_CELLS)" BLACKBOXES=jloc_walker SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(CI_TOP) $(call run_synth,$(CI_TOP)/synth.log)
	signoff run signoff/jloc_top.toml --early $(CI_TOP)/synth.v -j 4 --out $(BUILD_DIR)/signoff/ci_top_early

# Whole sign-off: each level from its sources to GDS, the 1.0 GHz grade of the same sources, the
# sign-off command on all four configurations one at a time, and the project's own checks.
# Every step runs even when an earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) signoff-walker || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-walker-1ghz || status=1; \
	$(MAKE) signoff-top-1ghz || status=1; \
	$(MAKE) own-checks-1ghz || status=1; \
	exit $$status

# SIGNOFF_FLAGS passes options to the sign-off command, such as --record after a change that moves its figures.
SIGNOFF_FLAGS ?=
signoff-walker: walker-gds walker-views src
	signoff run signoff/jloc_walker.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top: top-gds src
	signoff run signoff/jloc_top.toml -j 8 $(SIGNOFF_FLAGS)

own-checks:
	status=0; \
	for target in miss-limit-negative check-floorplan-walker check-floorplan check-floorplan-negative check-bump-sources four-state scan-shift netlist-mbist measure; do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

include tools/tools.mk
include flow/flow.mk
include flow/src.mk
include flow/top.mk
include flow/checks.mk
include flow/measure.mk
include flow/handoff.mk
include flow/1ghz.mk
include flow/1ghz_checks.mk
include flow/spares.mk
