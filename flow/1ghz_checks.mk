# Own checks of release 2.0, the 1.0 GHz grade, on its layouts, included after flow/1ghz.mk

# clock tree targets of the plan at SS: latest register and skew between registers
G1_WALKER_MAX_INSERTION_PS = 350
G1_WALKER_MAX_SKEW_PS = 40
G1_TOP_MAX_INSERTION_PS = 760
G1_TOP_MAX_SKEW_PS = 60

G1_PERIOD_NS = 1.0
G1_WALKER_SIGNOFF = $(BUILD_DIR)/signoff/jloc_walker_1ghz
G1_TOP_SIGNOFF = $(BUILD_DIR)/signoff/jloc_top_1ghz
G1_MEASURE = $(G1)/measure
G1_CHECKS = $(G1)/checks
G1_MEASURE_DESIGN ?= designs/jloc_top_1ghz.json

# The walker's abstract is the top's copy, which the top was laid out against, and the walker's own until the top exists.
G1_CHECK_WALKER_LEF = $(or $(wildcard $(G1_TOP_WALKER)/jloc_walker.lef),$(G1_WALKER)/jloc_walker.lef)

# inputs of the checks: sign-off's netlists and layouts, the build's stitching reports, the grade's constraints
# Layouts are read from sign-off too, since the build folders may hold a newer run than the one signed off.
G1_CELL_MODELS = $(G1_MEASURE)/sim/cells_L.v $(G1_MEASURE)/sim/cells_SL.v
G1_CHECK_ENV = CHECK_WALKER_NETLIST=$(G1_WALKER_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$(G1_TOP_SIGNOFF)/layout/final.v \
	CHECK_WALKER_SCAN_REPORT=$(G1_WALKER)/scan_chains.txt CHECK_TOP_SCAN_REPORT=$(G1_TOP)/scan_chains.txt \
	CHECK_CELL_MODELS="$(G1_CELL_MODELS)" CHECKS_DIR=$(G1_CHECKS)
G1_MEASURE_ENV = MEASURE=$(G1_MEASURE) MEASURE_WALKER=$(G1_WALKER) MEASURE_TOP=$(G1_TOP) \
	MEASURE_WALKER_DEF=$(G1_WALKER_SIGNOFF)/layout/final.def MEASURE_TOP_DEF=$(G1_TOP_SIGNOFF)/layout/final.def \
	MEASURE_WALKER_LEF=$(G1_CHECK_WALKER_LEF) MEASURE_IR_WALKER_LEF=$(G1_CHECK_WALKER_LEF) \
	WALKER_SIGNOFF=$(G1_WALKER_SIGNOFF) TOP_SIGNOFF=$(G1_TOP_SIGNOFF) MEASURE_DESIGN=$(G1_MEASURE_DESIGN) \
	MEASURE_WALKER_SDC=$(G1_WALKER_SDC) MEASURE_TOP_SDC=$(G1_TOP_SDC) MEASURE_PERIOD_NS=$(G1_PERIOD_NS) \
	$(G1_IR_ENV) $(G1_CLOCK_ENV)

# The grade shares the 3% drop as 0.9% to the walker and 1.5% to the top, and its macros draw more at 1.0 GHz.
G1_IR_ENV = IR_LIMIT_PCT=3 IR_WALKER_LIMIT_PCT=0.9 IR_TOP_LIMIT_PCT=1.5 \
	IR_WALKER_MACRO_MW="fakeram7_64x256 2.5 fakeregfile_128x64 2.5 fakeram7_64x28 1.0" \
	IR_TOP_MACRO_MW="fakeregfile_128x64 2.5 fakeregfile_64x64 1.0"
G1_CLOCK_ENV = CLOCK_TARGET_CORNERS=SS \
	CLOCK_WALKER_MAX_INSERTION_PS=$(G1_WALKER_MAX_INSERTION_PS) CLOCK_WALKER_MAX_SKEW_PS=$(G1_WALKER_MAX_SKEW_PS) \
	CLOCK_TOP_MAX_INSERTION_PS=$(G1_TOP_MAX_INSERTION_PS) CLOCK_TOP_MAX_SKEW_PS=$(G1_TOP_MAX_SKEW_PS)

.PHONY: own-checks-1ghz check-lef-pins-1ghz check-power-period-1ghz measure-negative-1ghz
own-checks-1ghz:
	status=0; \
	$(MAKE) check-lef-pins-1ghz || { echo "own check failed: check-lef-pins-1ghz"; status=1; }; \
	for target in four-state scan-shift netlist-mbist measure; do \
	  $(MAKE) $(G1_CHECK_ENV) $(G1_MEASURE_ENV) $$target || { echo "own check failed: $$target (1.0 GHz grade)"; status=1; }; \
	done; \
	for target in check-power-period-1ghz measure-negative-1ghz; do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

# walker pins against the 800 MHz walker's, where the top's wires meet them; that abstract is built first
# where a build of the grade alone lacks it
# The negative moves one signal pin by two tracks, which must fail without a reason and pass with one.
G1_LEF_PINS = $(G1_CHECKS)/lef_pins
G1_MOVED_PINS = flow/walker_1ghz/moved_pins.txt
lef_pins = $(PYTHON) scripts/check_lef_pins.py --macro jloc_walker --reference $(WALKER)/jloc_walker.lef --lef $(1) --reasons $(2)
check-lef-pins-1ghz: $(WALKER)/jloc_walker.lef
	@mkdir -p $(G1_LEF_PINS)
	$(call lef_pins,$(G1_CHECK_WALKER_LEF),$(G1_MOVED_PINS))
	awk '/^  PIN mem_rsp_data\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 += 0.216; $$4 += 0.216; done = 1 } { print }' \
		$(G1_CHECK_WALKER_LEF) > $(G1_LEF_PINS)/moved.lef
	! $(call lef_pins,$(G1_LEF_PINS)/moved.lef,$(G1_MOVED_PINS)) > $(G1_LEF_PINS)/moved.log 2>&1
	grep '^FAIL  pin mem_rsp_data\[5\] moved .*, with no reason' $(G1_LEF_PINS)/moved.log
	printf 'mem_rsp_data[5]  moved by the negative test\n' > $(G1_LEF_PINS)/moved_pins.txt
	$(call lef_pins,$(G1_LEF_PINS)/moved.lef,$(G1_LEF_PINS)/moved_pins.txt) > $(G1_LEF_PINS)/reason.log 2>&1
	grep '^PASS  pin mem_rsp_data\[5\] moved .*: moved by the negative test' $(G1_LEF_PINS)/reason.log

# every run of the power windows, probe and dump, at the grade's period
G1_PERIOD_TEXT = $(shell printf %.3f $(G1_PERIOD_NS))
G1_POWER_LOGS = $(foreach window,$(MEASURE_WINDOWS),$(G1_MEASURE)/power/$(window).probe.log $(G1_MEASURE)/power/$(window).log)
period_check = status=0; for log in $(1); do \
	  if [ ! -r $$log ]; then echo "FAIL  missing $$log"; status=1; continue; fi; \
	  clock=$$(sed -n 's/^NOTE run .*, core clock \([0-9.]*\) ns,.*/\1/p' $$log); \
	  if [ "$$clock" = $(G1_PERIOD_TEXT) ]; then echo "PASS  $$log: core clock $$clock ns"; \
	  else echo "FAIL  $$log: core clock '$$clock' ns, not $(G1_PERIOD_TEXT) ns"; status=1; fi; \
	done; exit $$status
check-power-period-1ghz:
	@$(call period_check,$(G1_POWER_LOGS))

# The measurements' own negatives on the grade's inputs, after make measure, and the clock targets at 1 ps and a
# power window at 1.25 ns, each of which must fail.
G1_NEGATIVE = $(G1_MEASURE)/negative
measure-negative-1ghz:
	@mkdir -p $(G1_NEGATIVE)
	! CLOCK_MAX_INSERTION_PS=1 CLOCK_MAX_SKEW_PS=1 CLOCK_LEVEL=jloc_walker CLOCK_CORNER=SS \
		CLOCK_NETLIST=$(G1_WALKER_SIGNOFF)/layout/final.v CLOCK_SPEF=$(G1_WALKER_SIGNOFF)/parasitics/SS.spef \
		LIB_FILES="$(call measure_libs,SS)" SDC_FILES=$(G1_WALKER_SDC) \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_clock.tcl > $(G1_NEGATIVE)/clock_targets.log 2>&1
	grep '^FAIL  jloc_walker SS core_clk: latest register .*, target at most 1 ps' $(G1_NEGATIVE)/clock_targets.log
	grep '^FAIL  jloc_walker SS core_clk: skew between registers .*, target at most 1 ps' $(G1_NEGATIVE)/clock_targets.log
	sed 's/, core clock [0-9.]* ns,/, core clock 1.250 ns,/' $(G1_MEASURE)/power/idle.log > $(G1_NEGATIVE)/idle_1250ps.log
	! ( $(call period_check,$(G1_NEGATIVE)/idle_1250ps.log) ) > $(G1_NEGATIVE)/period.log
	grep '^FAIL  .*idle_1250ps.log: core clock .1.250. ns' $(G1_NEGATIVE)/period.log
	$(MAKE) $(G1_CHECK_ENV) $(G1_MEASURE_ENV) measure-negative

# top pins of the grade's hand-off abstract against the 800 MHz top's; both come from
# make handoff, and a missing one fails. The negative moves one fabric pin by two tracks.
G1_TOP_PINS = $(G1_CHECKS)/top_pins
G1_TOP_LEF = $(G1)/handoff/jloc_top/jloc_top.lef
G1_REFERENCE_TOP_LEF = $(HANDOFF)/jloc_top/jloc_top.lef
top_pins = $(PYTHON) scripts/check_lef_pins.py --macro jloc_top --reference $(G1_REFERENCE_TOP_LEF) --lef $(1) \
	--reasons flow/top_1ghz/moved_pins.txt
.PHONY: check-top-pins-1ghz
check-top-pins-1ghz:
	@mkdir -p $(G1_TOP_PINS)
	$(call top_pins,$(G1_TOP_LEF))
	awk '/^  PIN mem_w0_rsp_data\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 += 0.216; $$4 += 0.216; done = 1 } { print }' \
		$(G1_TOP_LEF) > $(G1_TOP_PINS)/moved.lef
	! $(call top_pins,$(G1_TOP_PINS)/moved.lef) > $(G1_TOP_PINS)/moved.log 2>&1
	grep '^FAIL  pin mem_w0_rsp_data\[5\] moved .*, with no reason' $(G1_TOP_PINS)/moved.log
