# Measurements of the targets that sign-off does not judge, included after tools/tools.mk

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENSTA ?= sta
OPENROAD ?= openroad
MEASURE_THREADS ?= 4

MEASURE = $(BUILD_DIR)/measure
MEASURE_WALKER ?= $(BUILD_DIR)/jloc_walker
MEASURE_TOP ?= $(BUILD_DIR)/jloc_top
WALKER_SIGNOFF ?= $(BUILD_DIR)/signoff/jloc_walker
TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/jloc_top

# inputs, by default the routed layouts and sign-off's final netlists
MEASURE_WALKER_DEF ?= $(MEASURE_WALKER)/jloc_walker.def
MEASURE_TOP_DEF ?= $(MEASURE_TOP)/jloc_top.def
MEASURE_WALKER_LEF ?= $(MEASURE_WALKER)/jloc_walker.lef
MEASURE_WALKER_NETLIST ?= $(WALKER_SIGNOFF)/layout/final.v
MEASURE_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
MEASURE_WALKER_SDC ?= constraints/jloc_walker.sdc
MEASURE_TOP_SDC ?= constraints/jloc_top.sdc
PARTITIONS = u_walker0 u_walker1 u_walker2 u_walker3

# kit views, every threshold flavour so that any netlist links
MEASURE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
measure_libs = $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE,$(MEASURE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(MEASURE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(MEASURE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
	$(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64,$(MEASURE_LIB_DIR)/$(macro).lib)
MEASURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
MEASURE_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MEASURE_RC = $(PLATFORM_DIR)/setRC.tcl

# sources from the design descriptions
MEASURE_DESIGN ?= designs/jloc_top.json
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(MEASURE_DESIGN)'))$(1)))")
MEASURE_RTL = $(call design_files,['files'])
MEASURE_BENCH = $(call design_files,['bench']['files'])
MEASURE_MACRO_MODELS = $(filter macros/%,$(MEASURE_BENCH))
MEASURE_BENCH_ONLY = rtl/jloc_pkg.sv $(filter-out macros/%,$(MEASURE_BENCH))

# $(call measure_run,LOG): keep the output in LOG, show its verdicts, pass the status on
measure_run = > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO|WARN)' $(1); exit $$status

.PHONY: measure measure-util measure-cells measure-power measure-sram-idle measure-ir ir-pictures measure-clock flat-timing measure-negative
# every measurement runs even when an earlier one misses
measure:
	status=0; \
	for target in measure-util measure-cells measure-power measure-sram-idle measure-ir measure-clock flat-timing; do \
	  $(MAKE) $$target || { echo "measurement failed: $$target"; status=1; }; \
	done; \
	exit $$status

# utilization of the partition, channels of the top
measure-util:
	@mkdir -p $(MEASURE)
	MEASURE_LEVEL=partition MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_DEF=$(MEASURE_WALKER_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/measure_util.tcl $(call measure_run,$(MEASURE)/util_partition.log)
	MEASURE_LEVEL=top PARTITION_MASTER=jloc_walker MEASURE_LEFS="$(MEASURE_LEFS) $(MEASURE_WALKER_LEF)" MEASURE_DEF=$(MEASURE_TOP_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/measure_util.tcl $(call measure_run,$(MEASURE)/util_top.log)

# SLVT and clock-gated shares over both levels, the partition counted four times
measure-cells:
	@mkdir -p $(MEASURE)
	LIB_FILES="$(call measure_libs,SS)" \
	CELL_LEVELS="jloc_walker:$(MEASURE_WALKER_NETLIST):4 jloc_top:$(MEASURE_TOP_NETLIST):1" \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_cells.tcl $(call measure_run,$(MEASURE)/cells.log)

# simulation inputs
# The kit ships regular-threshold models only, so the other flavours are renamed copies.
$(MEASURE)/sim/cells_%.v: $(MEASURE_CELL_MODELS)
	@mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/ {next} {print}' $(filter %.v,$(filter-out %/empty.v,$^)) \
		| sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$*/' > $@

$(MEASURE)/sim/rtl.f: $(MEASURE_DESIGN) $(MEASURE_CELL_MODELS) $(SRC)/files.f
	@mkdir -p $(@D)
	printf -- '-v %s\n' $(MEASURE_CELL_MODELS) > $@
	printf '%s\n' $(MEASURE_RTL) $(MEASURE_BENCH) >> $@

$(MEASURE)/sim/netlist.f: $(MEASURE_DESIGN) $(SRC)/files.f $(MEASURE_TOP_NETLIST) $(MEASURE_WALKER_NETLIST) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v
	printf -- '-v %s\n' $(MEASURE_CELL_MODELS) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v > $@
	printf '%s\n' scripts/power_window.sv $(MEASURE_TOP_NETLIST) $(MEASURE_WALKER_NETLIST) $(MEASURE_MACRO_MODELS) \
		$(MEASURE_BENCH_ONLY) >> $@

# activity of each window on the netlists, with each net also named at its driving pin
# MEASURE_PERIOD_NS runs the windows at another core clock period than the testbench's own 1.25 ns.
MEASURE_PERIOD_NS ?=
window_workload = window
window_idle = idle
window_one_walker = one_walker
MEASURE_WINDOWS = workload idle one_walker
$(foreach window,$(MEASURE_WINDOWS),$(MEASURE)/power/$(window).vcd): $(MEASURE)/power/%.vcd: $(MEASURE)/sim/rtl.f $(MEASURE)/sim/netlist.f scripts/power_window.sv scripts/vcd_window.py
	$(if $(MEASURE_PERIOD_NS),PERIOD_NS=$(MEASURE_PERIOD_NS) )DUMP_NETLIST=1 SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(MEASURE_THREADS) \
		tools/power_sim.sh $* $(window_$*) $(MEASURE)/sim/rtl.f $(MEASURE)/sim/netlist.f $(MEASURE)/power/$*

$(foreach window,$(MEASURE_WINDOWS),$(MEASURE)/power/$(window).pins.vcd): $(MEASURE)/power/%.pins.vcd: $(MEASURE)/power/%.vcd scripts/vcd_pins.py
	$(PYTHON) scripts/vcd_pins.py --vcd $< --out $@ --models $(MEASURE_CELL_MODELS) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v \
		--netlist "=$(MEASURE_TOP_NETLIST)" $(foreach instance,$(PARTITIONS),--netlist "$(instance)=$(MEASURE_WALKER_NETLIST)")

# power of full load, idle and one walker busy at the typical corner, by level and group
# Without sign-off's typical parasitics the figures are estimates on pin loads, and say so.
MEASURE_SPEF_TOP ?= $(or $(wildcard $(TOP_SIGNOFF)/parasitics/TT.spef),none)
MEASURE_SPEF_WALKER ?= $(or $(wildcard $(WALKER_SIGNOFF)/parasitics/TT.spef),none)
measure-power: $(MEASURE)/power/workload.pins.vcd $(MEASURE)/power/idle.pins.vcd $(MEASURE)/power/one_walker.pins.vcd
	LIB_FILES="$(call measure_libs,TT)" NETLISTS="$(MEASURE_WALKER_NETLIST) $(MEASURE_TOP_NETLIST)" SDC_FILES=$(MEASURE_TOP_SDC) \
	SPEF_TOP=$(MEASURE_SPEF_TOP) SPEF_PARTITION=$(MEASURE_SPEF_WALKER) PARTITION_INSTANCES="$(PARTITIONS)" \
	VCD_FULL=$(word 1,$^) VCD_IDLE=$(word 2,$^) VCD_ONE_WALKER=$(word 3,$^) \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_power.tcl $(call measure_run,$(MEASURE)/power.log)

# SRAM enables, sampled at each core clock edge: none in idle macros in the idle window and in the
# three idle walkers of the one-walker window, the busy walker's step rate, and each walker SRAM's share at full load
SRAM_NETLISTS = --netlist top=$(MEASURE_TOP_NETLIST) --netlist partition=$(MEASURE_WALKER_NETLIST)
measure-sram-idle: $(MEASURE)/power/idle.vcd $(MEASURE)/power/one_walker.vcd $(MEASURE)/power/workload.vcd
	@mkdir -p $(MEASURE)
	@status=0; \
	$(PYTHON) scripts/measure_sram_idle.py --vcd $(word 1,$^) --window idle $(SRAM_NETLISTS) > $(MEASURE)/sram_idle.log 2>&1 || status=1; \
	$(PYTHON) scripts/measure_sram_idle.py --vcd $(word 2,$^) --window one_walker --log $(MEASURE)/power/one_walker.log \
		$(SRAM_NETLISTS) > $(MEASURE)/sram_one_walker.log 2>&1 || status=1; \
	$(PYTHON) scripts/measure_sram_idle.py --vcd $(word 3,$^) --window full_load $(SRAM_NETLISTS) > $(MEASURE)/sram_full_load.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|INFO|WARN)' $(MEASURE)/sram_idle.log $(MEASURE)/sram_one_walker.log $(MEASURE)/sram_full_load.log; \
	exit $$status

# static drop at full load and at 1.25 times it, one map a level and supply net
# The walker is fed at its supply pins, the top at bumps on a 50 um grid, VDD and VSS on alternate sites.
# Each walker instance at the top draws the walker's own total from its analysis, scaled alike.
# The limit is shared out as 0.8% to the walker and 1.6% to the top, of 3% for both, unless a grade sets its own.
# Layouts and parasitics both come from sign-off, so that every instance finds its wires.
MEASURE_SUPPLY_V = 0.7
MEASURE_IR_WALKER_DEF ?= $(WALKER_SIGNOFF)/layout/final.def
MEASURE_IR_TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
MEASURE_IR_WALKER_LEF ?= $(MEASURE_TOP)/walker/jloc_walker.lef
IR_SCALE = 1.25
IR_LIMIT_PCT ?= 3
IR_WALKER_LIMIT_PCT ?= 0.8
IR_TOP_LIMIT_PCT ?= 1.6
IR_WALKER_MACRO_MW ?= fakeram7_64x256 2.0 fakeregfile_128x64 2.0 fakeram7_64x28 0.8
IR_TOP_MACRO_MW ?= fakeregfile_128x64 2.0 fakeregfile_64x64 0.8
IR_LEVELS = jloc_walker jloc_top
IR_NETS = VDD VSS
IR_ENV = IR_RC_TCL=$(MEASURE_RC) LIB_FILES="$(call measure_libs,TT)" IR_VCD=$(MEASURE)/power/workload.pins.vcd IR_SUPPLY_V=$(MEASURE_SUPPLY_V) \
	IR_SCALES="1.0 $(IR_SCALE)"
ir_csv = $(foreach net,$(IR_NETS),$(net)=$(MEASURE)/ir/$(1)/$(2)/$(net).voltage.csv)
ir_map = $(PYTHON) scripts/ir_map.py --level $(1) --csv $(call ir_csv,$(1),$(IR_SCALE)) --scale $(IR_SCALE) \
	--base-csv $(call ir_csv,$(1),1.0) --supply $(MEASURE_SUPPLY_V) --limit-pct $(2) \
	--png $(foreach net,$(IR_NETS),$(net)=$(MEASURE)/ir/$(1)-$(net).png) > $(MEASURE)/ir/$(1).txt 2>&1
measure-ir: $(MEASURE)/power/workload.pins.vcd
	@mkdir -p $(MEASURE)/ir
	$(IR_ENV) IR_LEFS="$(MEASURE_LEFS)" IR_DEF=$(MEASURE_IR_WALKER_DEF) IR_SPEF=$(MEASURE_SPEF_WALKER) SDC_FILES=$(MEASURE_WALKER_SDC) \
	IR_VCD_SCOPE=power_window/bench/dut/u_walker0 IR_SOURCE_TYPE=STRAPS IR_OUT=$(MEASURE)/ir/jloc_walker \
	IR_MACRO_MW="$(IR_WALKER_MACRO_MW)" \
		$(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_ir.tcl > $(MEASURE)/ir/jloc_walker.log 2>&1 \
		|| { grep '^FAIL' $(MEASURE)/ir/jloc_walker.log || tail -20 $(MEASURE)/ir/jloc_walker.log; exit 1; }
	walker_mw=$$(sed -n 's/^INFO  full load: .*, total \([0-9.]*\) mW$$/\1/p' $(MEASURE)/ir/jloc_walker.log); \
	test -n "$$walker_mw" || { echo "FAIL  no full-load total in $(MEASURE)/ir/jloc_walker.log"; exit 1; }; \
	$(IR_ENV) IR_LEFS="$(MEASURE_LEFS) $(MEASURE_IR_WALKER_LEF)" IR_DEF=$(MEASURE_IR_TOP_DEF) IR_SPEF=$(MEASURE_SPEF_TOP) SDC_FILES=$(MEASURE_TOP_SDC) \
	IR_VCD_SCOPE=power_window/bench/dut IR_SOURCE_TYPE=BUMPS IR_OUT=$(MEASURE)/ir/jloc_top \
	IR_MACRO_MW="$(IR_TOP_MACRO_MW) jloc_walker $$walker_mw" \
		$(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_ir.tcl > $(MEASURE)/ir/jloc_top.log 2>&1 \
		|| { grep '^FAIL' $(MEASURE)/ir/jloc_top.log || tail -20 $(MEASURE)/ir/jloc_top.log; exit 1; }
	@status=0; \
	$(call ir_map,jloc_walker,$(IR_WALKER_LIMIT_PCT)) || status=1; \
	$(call ir_map,jloc_top,$(IR_TOP_LIMIT_PCT)) || status=1; \
	$(PYTHON) scripts/ir_sum.py --report $(foreach level,$(IR_LEVELS),$(MEASURE)/ir/$(level).txt) --nets $(IR_NETS) --scale $(IR_SCALE) \
		--supply $(MEASURE_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) > $(MEASURE)/ir/sum.txt 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|INFO)' $(foreach level,$(IR_LEVELS),$(MEASURE)/ir/$(level).txt) $(MEASURE)/ir/sum.txt; \
	exit $$status

# the maps of the last analysis into runs/, for the records
ir-pictures:
	@for level in $(IR_LEVELS); do for net in $(IR_NETS); do \
	  test -s $(MEASURE)/ir/$$level-$$net.png || { echo "FAIL  missing $(MEASURE)/ir/$$level-$$net.png, run make measure-ir first"; exit 1; }; \
	  cp $(MEASURE)/ir/$$level-$$net.png runs/ir-$$level-$$net.png && echo "INFO  runs/ir-$$level-$$net.png"; \
	done; done

# clock trees of each level alone, at the slow and typical corners, from the final netlists and sign-off's parasitics
# The top sees each walker through the timing views that its own build took, so a walker's clock pin is a sink of the top's tree.
# Where the plan's insertion delay and skew targets of a level are set, the core clock is judged against them at
# CLOCK_TARGET_CORNERS.
CLOCK_CORNERS ?= SS TT
CLOCK_TARGET_CORNERS ?= SS
CLOCK_WALKER_MAX_INSERTION_PS ?=
CLOCK_WALKER_MAX_SKEW_PS ?=
CLOCK_TOP_MAX_INSERTION_PS ?=
CLOCK_TOP_MAX_SKEW_PS ?=
clock_target = $(if $(CLOCK_$(1)_MAX_$(2)_PS),CLOCK_MAX_$(2)_PS=$(CLOCK_$(1)_MAX_$(2)_PS) )
clock_targets = $(if $(filter $(2),$(CLOCK_TARGET_CORNERS)),$(call clock_target,$(1),INSERTION)$(call clock_target,$(1),SKEW))
MEASURE_WALKER_LIB_SS ?= $(MEASURE_TOP)/walker/jloc_walker_slow.lib
MEASURE_WALKER_LIB_TT ?= $(MEASURE_TOP)/walker/jloc_walker_typical.lib
measure-clock:
	@mkdir -p $(MEASURE)/clock
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	$(call clock_targets,WALKER,$(corner))CLOCK_LEVEL=jloc_walker CLOCK_CORNER=$(corner) CLOCK_NETLIST=$(MEASURE_WALKER_NETLIST) CLOCK_SPEF=$(WALKER_SIGNOFF)/parasitics/$(corner).spef \
	LIB_FILES="$(call measure_libs,$(corner))" SDC_FILES=$(MEASURE_WALKER_SDC) \
	  $(OPENSTA) -no_init -no_splash -exit scripts/measure_clock.tcl > $(MEASURE)/clock/jloc_walker_$(corner).log 2>&1 || status=1; \
	$(call clock_targets,TOP,$(corner))CLOCK_LEVEL=jloc_top CLOCK_CORNER=$(corner) CLOCK_NETLIST=$(MEASURE_TOP_NETLIST) CLOCK_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner).spef \
	LIB_FILES="$(call measure_libs,$(corner))" CLOCK_PARTITION_LIBS=$(MEASURE_WALKER_LIB_$(corner)) CLOCK_PARTITION_MASTERS=jloc_walker \
	SDC_FILES=$(MEASURE_TOP_SDC) \
	  $(OPENSTA) -no_init -no_splash -exit scripts/measure_clock.tcl > $(MEASURE)/clock/jloc_top_$(corner).log 2>&1 || status=1;) \
	for log in $(foreach corner,$(CLOCK_CORNERS),$(MEASURE)/clock/jloc_walker_$(corner).log $(MEASURE)/clock/jloc_top_$(corner).log); do \
	  grep -E '^(PASS|FAIL|INFO)' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	done; \
	exit $$status

# flat timing of the top with its four partitions, one session a corner
FLAT_CORNERS ?= SS FF
flat-timing:
	@mkdir -p $(MEASURE)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	FLAT_CORNER=$(corner) FLAT_LIBS="$(call measure_libs,$(corner))" TOP_OUT=$(TOP_SIGNOFF) PARTITION_OUT=$(WALKER_SIGNOFF) \
	PARTITION_INSTANCES="$(PARTITIONS)" SDC_FILES=$(MEASURE_TOP_SDC) \
	  $(OPENSTA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(MEASURE)/flat_$(corner).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MEASURE)/flat_$(corner).log || { echo "FAIL  $(corner): no result in $(MEASURE)/flat_$(corner).log"; status=1; }; ) \
	exit $$status

# Each measurement must fail on a bad input: a channel 5 um wider, every partition cell in SLVT,
# a partition that the top does not hold, the full-load window judged as idle, the idle window
# taken for full load, another walker named busy, one pin 10 mV low, the same drop given for
# 1x and 1.25x, a top drop raised to 30 mV, and a corner without parasitics for flat timing
# and for the clock trees.
NEGATIVE = $(MEASURE)/negative
measure-negative: $(MEASURE)/power/workload.vcd $(MEASURE)/power/idle.vcd $(MEASURE)/power/one_walker.vcd
	@mkdir -p $(NEGATIVE)
	awk '$$2 == "u_walker1" && $$3 == "jloc_walker" { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 5000; break } } { print }' \
		$(MEASURE_TOP_DEF) > $(NEGATIVE)/wide.def
	! MEASURE_LEVEL=top PARTITION_MASTER=jloc_walker MEASURE_LEFS="$(MEASURE_LEFS) $(MEASURE_WALKER_LEF)" MEASURE_DEF=$(NEGATIVE)/wide.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/measure_util.tcl > $(NEGATIVE)/util.log 2>&1
	grep '^FAIL  channel width' $(NEGATIVE)/util.log
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(MEASURE_WALKER_NETLIST) > $(NEGATIVE)/walker_slvt.v
	! LIB_FILES="$(call measure_libs,SS)" CELL_LEVELS="jloc_walker:$(NEGATIVE)/walker_slvt.v:4 jloc_top:$(MEASURE_TOP_NETLIST):1" \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_cells.tcl > $(NEGATIVE)/cells.log 2>&1
	grep '^FAIL  SLVT share' $(NEGATIVE)/cells.log
	! LIB_FILES="$(call measure_libs,TT)" NETLISTS="$(MEASURE_WALKER_NETLIST) $(MEASURE_TOP_NETLIST)" SDC_FILES=$(MEASURE_TOP_SDC) \
	SPEF_TOP=none PARTITION_INSTANCES="u_walker0 u_walker1 u_walker2 u_walker9" \
	VCD_FULL=$(word 1,$^) VCD_IDLE=$(word 2,$^) VCD_ONE_WALKER=$(word 3,$^) \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_power.tcl > $(NEGATIVE)/power.log 2>&1
	grep '^FAIL  the top holds no partition instance u_walker9' $(NEGATIVE)/power.log
	! $(PYTHON) scripts/measure_sram_idle.py --vcd $(word 1,$^) --window idle $(SRAM_NETLISTS) > $(NEGATIVE)/sram.log 2>&1
	grep '^FAIL  SRAM enables in idle macros' $(NEGATIVE)/sram.log
	! $(PYTHON) scripts/measure_sram_idle.py --vcd $(word 2,$^) --window full_load $(SRAM_NETLISTS) > $(NEGATIVE)/sram_full_load.log 2>&1
	grep '^FAIL  SRAM enables at full load' $(NEGATIVE)/sram_full_load.log
	awk '/^FIGURE one_walker_index / { $$3 = ($$3 + 1) % 4 } { print }' $(MEASURE)/power/one_walker.log > $(NEGATIVE)/one_walker.log
	! $(PYTHON) scripts/measure_sram_idle.py --vcd $(word 3,$^) --window one_walker --log $(NEGATIVE)/one_walker.log \
		$(SRAM_NETLISTS) > $(NEGATIVE)/sram_one_walker.log 2>&1
	grep '^FAIL  busy walker [0-9] step rate' $(NEGATIVE)/sram_one_walker.log
	awk -F, 'BEGIN { OFS = "," } NR == 100 { $$NF = $(MEASURE_SUPPLY_V) - 0.010 } { print }' \
		$(MEASURE)/ir/jloc_walker/$(IR_SCALE)/VDD.voltage.csv > $(NEGATIVE)/VDD.voltage.csv
	! $(PYTHON) scripts/ir_map.py --level jloc_walker --csv VDD=$(NEGATIVE)/VDD.voltage.csv --scale $(IR_SCALE) \
		--supply $(MEASURE_SUPPLY_V) --limit-pct $(IR_WALKER_LIMIT_PCT) --png VDD=$(NEGATIVE)/ir.png > $(NEGATIVE)/ir.log 2>&1
	grep '^FAIL  jloc_walker VDD at $(IR_SCALE)x' $(NEGATIVE)/ir.log
	! $(PYTHON) scripts/ir_map.py --level jloc_walker --csv VDD=$(MEASURE)/ir/jloc_walker/$(IR_SCALE)/VDD.voltage.csv --scale $(IR_SCALE) \
		--base-csv VDD=$(MEASURE)/ir/jloc_walker/$(IR_SCALE)/VDD.voltage.csv --supply $(MEASURE_SUPPLY_V) --limit-pct $(IR_WALKER_LIMIT_PCT) \
		--png VDD=$(NEGATIVE)/ir_linear.png > $(NEGATIVE)/ir_linear.log 2>&1
	grep '^FAIL  jloc_walker VDD: the worst drop at $(IR_SCALE)x is 1.000 times' $(NEGATIVE)/ir_linear.log
	sed -E 's/^(PASS|FAIL)  jloc_top VDD at $(IR_SCALE)x: worst static drop [0-9.]+ mV/PASS  jloc_top VDD at $(IR_SCALE)x: worst static drop 30.00 mV/' \
		$(MEASURE)/ir/jloc_top.txt > $(NEGATIVE)/ir_top.txt
	! $(PYTHON) scripts/ir_sum.py --report $(MEASURE)/ir/jloc_walker.txt $(NEGATIVE)/ir_top.txt --nets $(IR_NETS) --scale $(IR_SCALE) \
		--supply $(MEASURE_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) > $(NEGATIVE)/ir_sum.log 2>&1
	grep '^FAIL  VDD at $(IR_SCALE)x: both levels' $(NEGATIVE)/ir_sum.log
	! FLAT_CORNER=XX FLAT_LIBS="$(call measure_libs,SS)" TOP_OUT=$(TOP_SIGNOFF) PARTITION_OUT=$(WALKER_SIGNOFF) \
		PARTITION_INSTANCES="$(PARTITIONS)" SDC_FILES=$(MEASURE_TOP_SDC) \
		$(OPENSTA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(NEGATIVE)/flat.log 2>&1
	grep '^FAIL  missing .*/XX.spef' $(NEGATIVE)/flat.log
	! CLOCK_LEVEL=jloc_walker CLOCK_CORNER=XX CLOCK_NETLIST=$(MEASURE_WALKER_NETLIST) CLOCK_SPEF=$(WALKER_SIGNOFF)/parasitics/XX.spef \
		LIB_FILES="$(call measure_libs,SS)" SDC_FILES=$(MEASURE_WALKER_SDC) \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_clock.tcl > $(NEGATIVE)/clock.log 2>&1
	grep '^FAIL  missing .*/XX.spef' $(NEGATIVE)/clock.log
