# Top level back end: synthesis through GDS, the floorplan check and the early sign-off
# Included by the top Makefile after tools/tools.mk and flow/flow.mk.

TOP = $(BUILD_DIR)/jloc_top
TOP_SDC ?= constraints/jloc_top.sdc
TOP_NETLIST ?= $(TOP)/synth.v
OPENROAD ?= openroad

# hardened walker
# A top build works on its own copy of the walker's hand-off files, taken
# whenever they change, so that a walker rebuilt during a top run cannot mix
# two walkers in one top layout. The walker's files are named as
# prerequisites only while missing, so a top step never reruns the walker's
# stages.
TOP_WALKER = $(TOP)/walker
WALKER_HANDOFF = $(WALKER)/jloc_walker.lef $(WALKER)/jloc_walker.gds $(WALKER)/jloc_walker_slow.lib \
	$(WALKER)/jloc_walker_fast.lib $(WALKER)/7_final.odb
TOP_WALKER_LEF = $(TOP_WALKER)/jloc_walker.lef
TOP_WALKER_GDS = $(TOP_WALKER)/jloc_walker.gds
TOP_WALKER_LIB_SLOW = $(TOP_WALKER)/jloc_walker_slow.lib
TOP_WALKER_LIB_FAST = $(TOP_WALKER)/jloc_walker_fast.lib
TOP_WALKER_LIB_TYPICAL = $(TOP_WALKER)/jloc_walker_typical.lib
TOP_WALKER_FILES = $(TOP_WALKER_LEF) $(TOP_WALKER_GDS) $(TOP_WALKER_LIB_SLOW) $(TOP_WALKER_LIB_FAST) $(TOP_WALKER_LIB_TYPICAL)
missing = $(filter-out $(wildcard $(1)),$(1))

# $(call top_signature,FILES,SETTINGS): a stage is redone when the content of
# its inputs or its settings change
top_signature = @mkdir -p $(@D); { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: TOP_FORCE
TOP_FORCE:

$(TOP_WALKER)/copy.sig: $(call missing,$(WALKER_HANDOFF)) TOP_FORCE
	$(call top_signature,$(WALKER_HANDOFF),)
$(TOP_WALKER)/7_final.odb: $(TOP_WALKER)/copy.sig
	cp $(WALKER_HANDOFF) $(@D)/

# The walker flow writes slow and fast views only, and sign-off also times the
# typical corner. This view is written from the copy of the walker's final
# database by the walker's own view script.
$(TOP_WALKER)/typical.sig: $(TOP_WALKER)/7_final.odb flow/walker/views.tcl constraints/jloc_walker_views.sdc TOP_FORCE
	$(call top_signature,$(filter-out TOP_FORCE,$^) $(WALKER_COMMON),)
$(TOP_WALKER_LIB_TYPICAL): $(TOP_WALKER)/typical.sig
	$(WALKER_ENV) RESULTS=$(@D) LIBS_TYPICAL="$(call kit_libs,TT) $(MACRO_LIBS)" VIEW_CORNER=typical CORNERS=typical \
		$(call run_pnr,flow/walker/views.tcl,$(@D)/views_typical.log)
$(filter-out $(TOP_WALKER_LIB_TYPICAL),$(TOP_WALKER_FILES)): $(TOP_WALKER)/7_final.odb ;

# synthesis keeps the walkers as hardened blocks
SYNTH_SDC_jloc_top = $(TOP_SDC)
SYNTH_BLACKBOXES_jloc_top = jloc_walker
SYNTH_LIBS_jloc_top = $(TOP_WALKER_LIB_SLOW)
$(TOP)/synth.sig: $(TOP_WALKER_LIB_SLOW)

TOP_COMMON = flow/top/setup.tcl flow/top/settings.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc)
TOP_ENV = $(KIT_ENV) DESIGN=jloc_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
	WALKER_LEF=$(TOP_WALKER_LEF) WALKER_LIB_SLOW=$(TOP_WALKER_LIB_SLOW) WALKER_LIB_FAST=$(TOP_WALKER_LIB_FAST)
top_inputs = $(filter-out TOP_FORCE,$^) $(TOP_COMMON)

# stages
$(TOP)/2_floorplan.sig: $(TOP_NETLIST) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/grid.tcl \
		$(TOP_WALKER_FILES) TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sig
	$(TOP_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_place.sig: $(TOP)/2_floorplan.odb flow/top/place.tcl flow/top/pin_stage.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.sig
	$(TOP_ENV) $(call run_pnr,flow/top/place.tcl,$(TOP)/3_place.log)

$(TOP)/4_cts.sig: $(TOP)/3_place.odb flow/top/clock.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/4_cts.odb: $(TOP)/4_cts.sig
	$(TOP_ENV) $(call run_pnr,flow/top/clock.tcl,$(TOP)/4_cts.log)

$(TOP)/5_1_groute.sig: $(TOP)/4_cts.odb flow/top/groute.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/5_1_groute.odb: $(TOP)/5_1_groute.sig
	$(TOP_ENV) $(call run_pnr,flow/top/groute.tcl,$(TOP)/5_1_groute.log)

$(TOP)/5_route.sig: $(TOP)/5_1_groute.odb flow/top/route.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/5_route.odb: $(TOP)/5_route.sig
	$(TOP_ENV) $(call run_pnr,flow/top/route.tcl,$(TOP)/5_route.log)

$(TOP)/6_eco.sig: $(TOP)/5_route.odb flow/top/eco.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/6_eco.odb: $(TOP)/6_eco.sig
	$(TOP_ENV) $(call run_pnr,flow/top/eco.tcl,$(TOP)/6_eco.log)

$(TOP)/7_final.sig: $(TOP)/6_eco.odb flow/top/final.tcl TOP_FORCE
	$(call top_signature,$(top_inputs),$(TOP_ENV))
$(TOP)/7_final.odb $(TOP)/jloc_top.def $(TOP)/jloc_top.v &: $(TOP)/7_final.sig
	$(TOP_ENV) $(call run_pnr,flow/top/final.tcl,$(TOP)/7_final.log)

# GDS merge of the final DEF with the cells' and the walker's layouts. The
# kit's macros have no layout and stay empty.
$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_WALKER_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP)/gds.sig: $(TOP)/jloc_top.def $(TOP)/klayout.lyt $(KIT_GDS) $(FLOW_HOME)/util/def2stream.py $(TOP_WALKER_GDS) TOP_FORCE
	$(call top_signature,$(filter-out TOP_FORCE,$^),)
$(TOP)/jloc_top.gds: $(TOP)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_top \
	  -rd in_def=$(TOP)/jloc_top.def -rd in_files="$(KIT_GDS) $(TOP_WALKER_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/7_gds.log 2>&1 || { tail -20 $(TOP)/7_gds.log; exit 1; }

# feed points of the bumps for the drop analysis, from the floorplan's M9 straps; the
# [power] sources of signoff/jloc_top.toml are this file, and the check fails when they differ
$(TOP)/bump_sources.toml: $(TOP)/2_floorplan.odb scripts/bump_sources.tcl flow/top/settings.tcl
	ODB=$< OUT=$@ $(call run_pnr,scripts/bump_sources.tcl,$(TOP)/bump_sources.log)
.PHONY: top-bump-sources check-bump-sources
top-bump-sources: $(TOP)/bump_sources.toml
check-bump-sources: $(TOP)/bump_sources.toml
	$(PYTHON) scripts/check_bump_sources.py $< signoff/jloc_top.toml

# picture of the final layout: cells by unit, macros, walker blocks and pin groups
# The release's top is drawn by default. Another top layout is drawn by setting
# TOP_PICTURE_DEF and TOP_PICTURE_WALKER_LEF to its DEF and walker LEF, and
# TOP_PICTURE to the picture's path.
TOP_PICTURE_DEF ?= $(TOP)/jloc_top.def
TOP_PICTURE_WALKER_LEF ?= $(TOP_WALKER_LEF)
TOP_PICTURE ?= $(TOP)/jloc_top.png
$(TOP_PICTURE): $(TOP_PICTURE_DEF) $(TOP_PICTURE_WALKER_LEF) flow/top/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd defname=$(TOP_PICTURE_DEF) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_PICTURE_WALKER_LEF)" \
	  -rd png=$@ -r flow/top/picture.py > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: top-walker top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-gds top-picture
top-walker: $(TOP_WALKER_FILES)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-groute: $(TOP)/5_1_groute.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/6_eco.odb
top-final: $(TOP)/jloc_top.def
top-gds: $(TOP)/jloc_top.gds
top-picture: $(TOP_PICTURE)

# early sign-off of the top: constraints in every mode and corner, on the
# synthesized netlist, which a clean build reaches in a few minutes
.PHONY: ci-top-early
ci-top-early: $(TOP_NETLIST) $(TOP_WALKER_FILES)
	signoff run signoff/jloc_top.toml --early $(TOP_NETLIST) -j $(TOOL_THREADS) --out $(BUILD_DIR)/signoff/top_early

# floorplan and scan check of the placed top
CHECK_TOP_ENV = CHECK_LEVEL=jloc_top CHECK_SETTINGS=flow/top/settings.tcl \
	CHECK_LIMITS=signoff/jloc_top.limits.toml CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_WALKER_LEF)"
check_floorplan = $(OPENROAD) -threads $(TOOL_THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_INPUTS = scripts/check_floorplan.tcl scripts/floorplan_targets.tcl

$(TOP)/check_floorplan.log: $(TOP)/3_place.def $(CHECK_INPUTS) flow/top/settings.tcl signoff/jloc_top.limits.toml
	$(CHECK_TOP_ENV) CHECK_DEF=$(TOP)/3_place.def $(check_floorplan) > $@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO) ' $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(PASS|FAIL|INFO) ' $@

# The check must fail on a turned macro and on a setting that routes signals above M7.
$(TOP)/negative/turned.log: $(TOP)/3_place.def $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed -E '0,/^(    - \S+ fakeregfile_128x64 .*\) )FN ;$$/s//\1W ;/' $(TOP)/3_place.def > $(@D)/turned.def
	grep -q '^    - \S* fakeregfile_128x64 .*) W ;$$' $(@D)/turned.def
	! $(CHECK_TOP_ENV) CHECK_DEF=$(@D)/turned.def $(check_floorplan) > $@ 2>&1
	grep '^FAIL  macro orientation .* R90' $@

$(TOP)/negative/layer.log: $(TOP)/3_place.def $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set signal_layers M2-M7$$/set signal_layers M2-M8/' flow/top/settings.tcl > $(@D)/settings.tcl
	grep -q '^set signal_layers M2-M8$$' $(@D)/settings.tcl
	! $(CHECK_TOP_ENV) CHECK_SETTINGS=$(@D)/settings.tcl CHECK_DEF=$(TOP)/3_place.def $(check_floorplan) > $@ 2>&1
	grep '^FAIL  routing layers .*settings end at M8' $@

.PHONY: check-floorplan check-floorplan-negative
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

# CI: the top's floorplan stage and its floorplan check
# CI places the walker but writes no hand-off views, so the top's floorplan
# runs on an abstract of the placed walker, whose outline, pins and blocked
# layers are those of the final one, and on the box synthesis of
# ci-top-early-box. The floorplan stage reads no walker timing views. The
# check lists the scan chains and the middle cut as not judged there, since
# placement makes them.
CI_FLOORPLAN = $(BUILD_DIR)/ci_top_floorplan
CI_FLOORPLAN_WALKER ?= $(WALKER)/3_place.odb
CI_FLOORPLAN_NETLIST ?= $(CI_TOP)/synth.v
CI_FLOORPLAN_LEF = $(CI_FLOORPLAN)/jloc_walker.lef
CI_FLOORPLAN_ENV = $(TOP_ENV) RESULTS=$(CI_FLOORPLAN) NETLIST=$(CI_FLOORPLAN_NETLIST) \
	WALKER_LEF=$(CI_FLOORPLAN_LEF) WALKER_LIB_SLOW=none WALKER_LIB_FAST=none
CI_FLOORPLAN_CHECK_ENV = $(CHECK_TOP_ENV) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CI_FLOORPLAN_LEF)" CHECK_STAGE=floorplan
$(CI_FLOORPLAN)/%: TOOL_THREADS = 4

# Both inputs come from earlier CI steps and are never rebuilt here. A
# missing one stops the step, since the pattern rule of synthesis would take
# ci_top for a level and the walker's stages belong to ci-walker.
ci_input = @test -f $(1) || { echo "error: $(1) is missing, make $(2) writes it"; exit 1; }

$(CI_FLOORPLAN)/walker.sig: scripts/write_abstract.tcl TOP_FORCE
	$(call ci_input,$(CI_FLOORPLAN_WALKER),ci-walker)
	$(call top_signature,$(CI_FLOORPLAN_WALKER) scripts/write_abstract.tcl,)
$(CI_FLOORPLAN_LEF): $(CI_FLOORPLAN)/walker.sig
	ODB_FILE=$(CI_FLOORPLAN_WALKER) LEF_FILE=$@ $(call run_pnr,scripts/write_abstract.tcl,$(@D)/abstract.log)

$(CI_FLOORPLAN)/2_floorplan.sig: $(CI_FLOORPLAN_LEF) $(wildcard flow/top/*.tcl) TOP_FORCE
	$(call ci_input,$(CI_FLOORPLAN_NETLIST),ci-top-early-box)
	$(call top_signature,$(filter-out TOP_FORCE,$^) $(CI_FLOORPLAN_NETLIST) $(TOP_COMMON),$(CI_FLOORPLAN_ENV))
$(CI_FLOORPLAN)/2_floorplan.odb $(CI_FLOORPLAN)/2_floorplan.def &: $(CI_FLOORPLAN)/2_floorplan.sig
	$(CI_FLOORPLAN_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(CI_FLOORPLAN)/2_floorplan.log)

$(CI_FLOORPLAN)/check_floorplan.log: $(CI_FLOORPLAN)/2_floorplan.def $(CHECK_INPUTS) flow/top/settings.tcl signoff/jloc_top.limits.toml
	$(CI_FLOORPLAN_CHECK_ENV) CHECK_DEF=$< $(check_floorplan) > $@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO|OPEN) ' $@.new; tail -3 $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(PASS|FAIL|INFO|OPEN) |^floorplan check' $@

# the negative cases of the placed top, on the floorplan
# Each log is written under another name and renamed once the case has
# failed as it must, so a case that passes is never taken as done.
$(CI_FLOORPLAN)/negative/turned.log: $(CI_FLOORPLAN)/2_floorplan.def $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed -E '0,/^(    - \S+ fakeregfile_128x64 .*\) )FN ;$$/s//\1W ;/' $< > $(@D)/turned.def
	grep -q '^    - \S* fakeregfile_128x64 .*) W ;$$' $(@D)/turned.def
	! $(CI_FLOORPLAN_CHECK_ENV) CHECK_DEF=$(@D)/turned.def $(check_floorplan) > $@.new 2>&1
	grep '^FAIL  macro orientation .* R90' $@.new
	mv $@.new $@

$(CI_FLOORPLAN)/negative/layer.log: $(CI_FLOORPLAN)/2_floorplan.def $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set signal_layers M2-M7$$/set signal_layers M2-M8/' flow/top/settings.tcl > $(@D)/settings.tcl
	grep -q '^set signal_layers M2-M8$$' $(@D)/settings.tcl
	! $(CI_FLOORPLAN_CHECK_ENV) CHECK_SETTINGS=$(@D)/settings.tcl CHECK_DEF=$< $(check_floorplan) > $@.new 2>&1
	grep '^FAIL  routing layers .*settings end at M8' $@.new
	mv $@.new $@

# Judged as a placed DEF, the floorplan must fail on its unplaced cells and unstitched chains.
$(CI_FLOORPLAN)/negative/placed.log: $(CI_FLOORPLAN)/2_floorplan.def $(CHECK_INPUTS) flow/top/settings.tcl
	@mkdir -p $(@D)
	! $(CI_FLOORPLAN_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$< $(check_floorplan) > $@.new 2>&1
	grep '^FAIL  keep-outs .* cells unplaced' $@.new
	grep '^FAIL  scan chains .* 0 chains, 16 wanted' $@.new
	mv $@.new $@

.PHONY: ci-top-floorplan
ci-top-floorplan: $(CI_FLOORPLAN)/check_floorplan.log \
	$(addprefix $(CI_FLOORPLAN)/negative/,turned.log layer.log placed.log)
