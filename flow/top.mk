# Top level back end: synthesis through global route, and the floorplan check.
# Included by the top Makefile after tools/tools.mk and flow/flow.mk.

TOP = $(BUILD_DIR)/jloc_top
TOP_SDC ?= constraints/jloc_top.sdc
TOP_NETLIST ?= $(TOP)/synth.v
TOP_WALKER_LEF ?= $(BUILD_DIR)/jloc_walker/jloc_walker.lef
TOP_WALKER_LIB_SLOW ?= $(BUILD_DIR)/jloc_walker/jloc_walker_slow.lib
TOP_WALKER_LIB_FAST ?= $(BUILD_DIR)/jloc_walker/jloc_walker_fast.lib
OPENROAD ?= openroad

# synthesis keeps the walkers as hardened blocks
SYNTH_SDC_jloc_top = $(TOP_SDC)
SYNTH_BLACKBOXES_jloc_top = jloc_walker
SYNTH_LIBS_jloc_top = $(wildcard $(TOP_WALKER_LIB_SLOW))

TOP_SCRIPTS = flow/top/setup.tcl flow/top/settings.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc)
TOP_ENV = $(KIT_ENV) DESIGN=jloc_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
	WALKER_LEF=$(TOP_WALKER_LEF) WALKER_LIB_SLOW=$(wildcard $(TOP_WALKER_LIB_SLOW)) \
	WALKER_LIB_FAST=$(wildcard $(TOP_WALKER_LIB_FAST))

$(TOP)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_WALKER_LEF) $(TOP_SCRIPTS) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/grid.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_SCRIPTS) flow/top/place.tcl
	$(TOP_ENV) $(call run_pnr,flow/top/place.tcl,$(TOP)/3_place.log)

$(TOP)/4_groute.odb: $(TOP)/3_place.odb $(TOP_SCRIPTS) flow/top/groute.tcl
	$(TOP_ENV) $(call run_pnr,flow/top/groute.tcl,$(TOP)/4_groute.log)

# floorplan and scan check of the placed top
CHECK_TOP_ENV = CHECK_LEVEL=jloc_top CHECK_SETTINGS=flow/top/settings.tcl \
	CHECK_LIMITS=signoff/jloc_top.limits.toml CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_WALKER_LEF)"
check_floorplan = $(OPENROAD) -threads $(TOOL_THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_INPUTS = scripts/check_floorplan.tcl scripts/floorplan_targets.tcl

$(TOP)/check_floorplan.log: $(TOP)/3_place.odb $(CHECK_INPUTS) flow/top/settings.tcl signoff/jloc_top.limits.toml
	$(CHECK_TOP_ENV) CHECK_DEF=$(TOP)/3_place.def $(check_floorplan) > $@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO) ' $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(PASS|FAIL|INFO) ' $@

# The check must fail on a turned macro and on a setting that routes signals above M7.
$(TOP)/negative/turned.log: $(TOP)/3_place.odb $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed -E '0,/^(    - \S+ fakeregfile_128x64 .*\) )N ;$$/s//\1W ;/' $(TOP)/3_place.def > $(@D)/turned.def
	grep -q '^    - \S* fakeregfile_128x64 .*) W ;$$' $(@D)/turned.def
	! $(CHECK_TOP_ENV) CHECK_DEF=$(@D)/turned.def $(check_floorplan) > $@ 2>&1
	grep '^FAIL  macro orientation .* R90' $@

$(TOP)/negative/layer.log: $(TOP)/3_place.odb $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set signal_layers M2-M7$$/set signal_layers M2-M8/' flow/top/settings.tcl > $(@D)/settings.tcl
	grep -q '^set signal_layers M2-M8$$' $(@D)/settings.tcl
	! $(CHECK_TOP_ENV) CHECK_SETTINGS=$(@D)/settings.tcl CHECK_DEF=$(TOP)/3_place.def $(check_floorplan) > $@ 2>&1
	grep '^FAIL  routing layers .*settings end at M8' $@

.PHONY: top-synth top-floorplan top-place top-groute check-floorplan check-floorplan-negative
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-groute: $(TOP)/4_groute.odb
check-floorplan: $(TOP)/check_floorplan.log
check-floorplan-negative: $(TOP)/negative/turned.log $(TOP)/negative/layer.log

# floorplan and scan check of the placed walker
CHECK_WALKER_ODB ?= $(WALKER)/3_place.odb

$(BUILD_DIR)/check/jloc_walker.def: $(CHECK_WALKER_ODB) scripts/write_def.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(call run_pnr,scripts/write_def.tcl,$(@D)/jloc_walker_def.log)

$(BUILD_DIR)/check/jloc_walker.log: $(BUILD_DIR)/check/jloc_walker.def $(CHECK_INPUTS) flow/walker/setup.tcl signoff/jloc_walker.limits.toml
	CHECK_LEVEL=jloc_walker CHECK_SETTINGS=flow/walker/setup.tcl CHECK_LIMITS=signoff/jloc_walker.limits.toml \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS)" CHECK_DEF=$< $(check_floorplan) > $@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO) ' $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(PASS|FAIL|INFO) ' $@

.PHONY: check-floorplan-walker
check-floorplan-walker: $(BUILD_DIR)/check/jloc_walker.log
