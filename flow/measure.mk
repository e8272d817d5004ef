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
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/jloc_top.json'))$(1)))")
MEASURE_RTL = $(call design_files,['files'])
MEASURE_BENCH = $(call design_files,['bench']['files'])
MEASURE_MACRO_MODELS = $(filter macros/%,$(MEASURE_BENCH))
MEASURE_BENCH_ONLY = rtl/jloc_pkg.sv $(filter-out macros/%,$(MEASURE_BENCH))

# $(call measure_run,LOG): keep the output in LOG, show its verdicts, pass the status on
measure_run = > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO|WARN)' $(1); exit $$status

.PHONY: measure measure-util measure-cells measure-power measure-sram-idle measure-ir flat-timing measure-negative
# every measurement runs even when an earlier one misses
measure:
	status=0; \
	for target in measure-util measure-cells measure-power measure-sram-idle measure-ir flat-timing; do \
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

$(MEASURE)/sim/rtl.f: designs/jloc_top.json $(MEASURE_CELL_MODELS)
	@mkdir -p $(@D)
	printf -- '-v %s\n' $(MEASURE_CELL_MODELS) > $@
	printf '%s\n' $(MEASURE_RTL) $(MEASURE_BENCH) >> $@

$(MEASURE)/sim/netlist.f: designs/jloc_top.json $(MEASURE_TOP_NETLIST) $(MEASURE_WALKER_NETLIST) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v
	printf -- '-v %s\n' $(MEASURE_CELL_MODELS) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v > $@
	printf '%s\n' scripts/power_window.sv $(MEASURE_TOP_NETLIST) $(MEASURE_WALKER_NETLIST) $(MEASURE_MACRO_MODELS) \
		$(MEASURE_BENCH_ONLY) >> $@

# activity of each window on the netlists, with each net also named at its driving pin
window_workload = window
window_idle = idle
window_one_walker = one_walker
MEASURE_WINDOWS = workload idle one_walker
$(foreach window,$(MEASURE_WINDOWS),$(MEASURE)/power/$(window).vcd): $(MEASURE)/power/%.vcd: $(MEASURE)/sim/rtl.f $(MEASURE)/sim/netlist.f scripts/power_window.sv scripts/vcd_window.py
	DUMP_NETLIST=1 SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(MEASURE_THREADS) \
		tools/power_sim.sh $* $(window_$*) $(MEASURE)/sim/rtl.f $(MEASURE)/sim/netlist.f $(MEASURE)/power/$*

$(foreach window,$(MEASURE_WINDOWS),$(MEASURE)/power/$(window).pins.vcd): $(MEASURE)/power/%.pins.vcd: $(MEASURE)/power/%.vcd scripts/vcd_pins.py
	$(PYTHON) scripts/vcd_pins.py --vcd $< --out $@ --models $(MEASURE_CELL_MODELS) $(MEASURE)/sim/cells_L.v $(MEASURE)/sim/cells_SL.v \
		--netlist "=$(MEASURE_TOP_NETLIST)" $(foreach instance,$(PARTITIONS),--netlist "$(instance)=$(MEASURE_WALKER_NETLIST)")

# standard-cell power of full load, idle and one walker busy, at the typical corner
# Without sign-off's typical parasitics the figures are estimates on pin loads, and say so.
MEASURE_SPEF_TOP ?= $(or $(wildcard $(TOP_SIGNOFF)/parasitics/TT.spef),none)
MEASURE_SPEF_WALKER ?= $(or $(wildcard $(WALKER_SIGNOFF)/parasitics/TT.spef),none)
measure-power: $(MEASURE)/power/workload.pins.vcd $(MEASURE)/power/idle.pins.vcd $(MEASURE)/power/one_walker.pins.vcd
	LIB_FILES="$(call measure_libs,TT)" NETLISTS="$(MEASURE_WALKER_NETLIST) $(MEASURE_TOP_NETLIST)" SDC_FILES=constraints/jloc_top.sdc \
	SPEF_TOP=$(MEASURE_SPEF_TOP) SPEF_PARTITION=$(MEASURE_SPEF_WALKER) PARTITION_INSTANCES="$(PARTITIONS)" \
	VCD_FULL=$(word 1,$^) VCD_IDLE=$(word 2,$^) VCD_ONE_WALKER=$(word 3,$^) \
		$(OPENSTA) -no_init -no_splash -exit scripts/measure_power.tcl $(call measure_run,$(MEASURE)/power.log)

# enables of idle macros, sampled at each core clock edge of the idle and one-walker windows
measure-sram-idle: $(MEASURE)/power/idle.vcd $(MEASURE)/power/one_walker.vcd
	$(PYTHON) scripts/measure_sram_idle.py --vcd $(word 1,$^) --window idle \
		--netlist top=$(MEASURE_TOP_NETLIST) --netlist partition=$(MEASURE_WALKER_NETLIST) $(call measure_run,$(MEASURE)/sram_idle.log)
	$(PYTHON) scripts/measure_sram_idle.py --vcd $(word 2,$^) --window one_walker --log $(MEASURE)/power/one_walker.log \
		--netlist top=$(MEASURE_TOP_NETLIST) --netlist partition=$(MEASURE_WALKER_NETLIST) $(call measure_run,$(MEASURE)/sram_one_walker.log)

# static drop at full load, one map a level
# The walker is fed at its supply pins, the top at bumps on a 50 um grid, VDD and VSS on alternate sites.
# Each walker instance at the top draws the walker's own total from its analysis.
MEASURE_SUPPLY_V = 0.7
IR_ENV = IR_RC_TCL=$(MEASURE_RC) LIB_FILES="$(call measure_libs,TT)" IR_VCD=$(MEASURE)/power/workload.pins.vcd IR_SUPPLY_V=$(MEASURE_SUPPLY_V)
measure-ir: $(MEASURE)/power/workload.pins.vcd
	@mkdir -p $(MEASURE)/ir
	$(IR_ENV) IR_LEFS="$(MEASURE_LEFS)" IR_DEF=$(MEASURE_WALKER_DEF) SDC_FILES=constraints/jloc_walker.sdc \
	IR_VCD_SCOPE=power_window/bench/dut/u_walker0 IR_SOURCE_TYPE=STRAPS IR_OUT=$(MEASURE)/ir/jloc_walker \
	IR_MACRO_MW="fakeram7_64x256 2.0 fakeregfile_128x64 2.0 fakeram7_64x28 0.8" \
		$(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_ir.tcl > $(MEASURE)/ir/jloc_walker.log 2>&1 \
		|| { tail -20 $(MEASURE)/ir/jloc_walker.log; exit 1; }
	$(PYTHON) scripts/ir_map.py --level jloc_walker --csv VDD=$(MEASURE)/ir/jloc_walker/VDD.voltage.csv VSS=$(MEASURE)/ir/jloc_walker/VSS.voltage.csv \
		--supply $(MEASURE_SUPPLY_V) --limit-pct 0.8 --png $(MEASURE)/ir/jloc_walker.png $(call measure_run,$(MEASURE)/ir/jloc_walker.txt)
	walker_mw=$$(sed -n 's/^Total power *: *\([0-9.e+-]*\) W/\1/p' $(MEASURE)/ir/jloc_walker.log | head -1); \
	test -n "$$walker_mw" || { echo "FAIL  no total power in $(MEASURE)/ir/jloc_walker.log"; exit 1; }; \
	$(IR_ENV) IR_LEFS="$(MEASURE_LEFS) $(MEASURE_WALKER_LEF)" IR_DEF=$(MEASURE_TOP_DEF) SDC_FILES=constraints/jloc_top.sdc \
	IR_VCD_SCOPE=power_window/bench/dut IR_SOURCE_TYPE=BUMPS IR_OUT=$(MEASURE)/ir/jloc_top \
	IR_MACRO_MW="fakeregfile_128x64 2.0 fakeregfile_64x64 0.8 jloc_walker $$(awk "BEGIN {print $$walker_mw * 1000}")" \
		$(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_ir.tcl > $(MEASURE)/ir/jloc_top.log 2>&1 \
		|| { tail -20 $(MEASURE)/ir/jloc_top.log; exit 1; }
	$(PYTHON) scripts/ir_map.py --level jloc_top --csv VDD=$(MEASURE)/ir/jloc_top/VDD.voltage.csv VSS=$(MEASURE)/ir/jloc_top/VSS.voltage.csv \
		--supply $(MEASURE_SUPPLY_V) --limit-pct 1.6 --png $(MEASURE)/ir/jloc_top.png $(call measure_run,$(MEASURE)/ir/jloc_top.txt)

# flat timing of the top with its four partitions, one session a corner
FLAT_CORNERS ?= SS FF
flat-timing:
	@mkdir -p $(MEASURE)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	FLAT_CORNER=$(corner) FLAT_LIBS="$(call measure_libs,$(corner))" TOP_OUT=$(TOP_SIGNOFF) PARTITION_OUT=$(WALKER_SIGNOFF) \
	PARTITION_INSTANCES="$(PARTITIONS)" SDC_FILES=constraints/jloc_top.sdc \
	  $(OPENSTA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(MEASURE)/flat_$(corner).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MEASURE)/flat_$(corner).log || { echo "FAIL  $(corner): no result in $(MEASURE)/flat_$(corner).log"; status=1; }; ) \
	exit $$status

# Each measurement must fail on a bad input: a channel 5 um wider, every partition cell
# in SLVT, the full-load window judged as idle, one pin 10 mV low, a corner without parasitics.
NEGATIVE = $(MEASURE)/negative
measure-negative: $(MEASURE)/power/workload.vcd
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
	! $(PYTHON) scripts/measure_sram_idle.py --vcd $< --window idle \
		--netlist top=$(MEASURE_TOP_NETLIST) --netlist partition=$(MEASURE_WALKER_NETLIST) > $(NEGATIVE)/sram.log 2>&1
	grep '^FAIL  SRAM enables in idle macros' $(NEGATIVE)/sram.log
	awk -F, 'BEGIN { OFS = "," } NR == 100 { $$NF = $(MEASURE_SUPPLY_V) - 0.010 } { print }' $(MEASURE)/ir/jloc_walker/VDD.voltage.csv > $(NEGATIVE)/VDD.voltage.csv
	! $(PYTHON) scripts/ir_map.py --level jloc_walker --csv VDD=$(NEGATIVE)/VDD.voltage.csv --supply $(MEASURE_SUPPLY_V) --limit-pct 0.8 \
		--png $(NEGATIVE)/ir.png > $(NEGATIVE)/ir.log 2>&1
	grep '^FAIL  jloc_walker VDD' $(NEGATIVE)/ir.log
	! FLAT_CORNER=XX FLAT_LIBS="$(call measure_libs,SS)" TOP_OUT=$(TOP_SIGNOFF) PARTITION_OUT=$(WALKER_SIGNOFF) \
		PARTITION_INSTANCES="$(PARTITIONS)" SDC_FILES=constraints/jloc_top.sdc \
		$(OPENSTA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(NEGATIVE)/flat.log 2>&1
	grep '^FAIL  missing .*/XX.spef' $(NEGATIVE)/flat.log
