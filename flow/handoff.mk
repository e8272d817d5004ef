# Hand-off views of both levels for chip integration, and a read-back of each
# Included by the top Makefile after flow/flow.mk and flow/top.mk.

HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift bist
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
LIBS_TYPICAL = $(call kit_libs,TT) $(MACRO_LIBS)
HANDOFF_KIT_ENV = $(KIT_ENV) LIBS_TYPICAL="$(LIBS_TYPICAL)" CORNERS="$(HANDOFF_CORNERS)"
handoff_upper = $(shell echo $(1) | tr a-z A-Z)

HANDOFF_WALKER = $(HANDOFF)/jloc_walker
HANDOFF_TOP = $(HANDOFF)/jloc_top
# each level's view script and the folder of the constraints, which a speed grade sets to its own
HANDOFF_WALKER_VIEWS ?= flow/walker/views.tcl
HANDOFF_TOP_VIEWS ?= flow/top/views.tcl
HANDOFF_SDC_DIR ?= constraints
$(HANDOFF)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# final layouts
# The views are written from whatever the level's build holds. Its files are
# named as prerequisites only while missing, so that the hand-off never reruns
# a stage of the flow.
WALKER_FINAL = $(WALKER)/7_final.odb $(WALKER)/jloc_walker.v $(WALKER)/jloc_walker.def $(WALKER)/jloc_walker.gds
TOP_FINAL = $(TOP)/7_final.odb $(TOP)/jloc_top.v $(TOP)/jloc_top.def $(TOP)/jloc_top.gds
# each level's build folder: WALKER and TOP
handoff_build_jloc_walker = $(WALKER)
handoff_build_jloc_top = $(TOP)

.NOTINTERMEDIATE: $(HANDOFF_WALKER)/views_%.sig $(HANDOFF_TOP)/views_%.sig
.PRECIOUS: $(HANDOFF_WALKER)/views_%.sig $(HANDOFF_TOP)/views_%.sig

$(HANDOFF_WALKER)/final.sig: $(call missing,$(WALKER_FINAL)) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(WALKER_FINAL),)
$(HANDOFF_TOP)/final.sig: $(call missing,$(TOP_FINAL)) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(TOP_FINAL),)

# walker abstract and timing views
# Each corner is a session of the walker's own view script, on the final
# database in a work folder, so that the flow's build stays untouched.
HANDOFF_WALKER_ENV = $(HANDOFF_KIT_ENV) DESIGN=jloc_walker RESULTS=$(HANDOFF_WORK)/jloc_walker SDC_FILE=$(WALKER_SDC)

$(HANDOFF_WALKER)/views_%.sig: $(HANDOFF_WALKER)/final.sig $(HANDOFF_WALKER_VIEWS) FORCE
	@$(call signature,$(filter-out FORCE,$^) $(WALKER_COMMON),$(HANDOFF_WALKER_ENV) $*)
$(HANDOFF_WALKER)/jloc_walker_%.lib: $(HANDOFF_WALKER)/views_%.sig
	@mkdir -p $(HANDOFF_WORK)/jloc_walker $(HANDOFF_LOGS)
	ln -sfn $(abspath $(WALKER)/7_final.odb) $(HANDOFF_WORK)/jloc_walker/7_final.odb
	$(HANDOFF_WALKER_ENV) VIEW_CORNER=$* CORNERS=$* \
		$(call run_pnr,$(HANDOFF_WALKER_VIEWS),$(HANDOFF_LOGS)/jloc_walker_views_$*.log)
	mv $(HANDOFF_WORK)/jloc_walker/jloc_walker_$*.lib $@
	$(if $(filter slow,$*),mv $(HANDOFF_WORK)/jloc_walker/jloc_walker.lef $(@D)/)
$(HANDOFF_WALKER)/jloc_walker.lef: $(HANDOFF_WALKER)/jloc_walker_slow.lib ;

# top abstract and timing views, on the walker's hand-off views and the
# top's own parasitics
HANDOFF_TOP_ENV = $(HANDOFF_KIT_ENV) DESIGN=jloc_top RESULTS=$(HANDOFF_WORK)/jloc_top SDC_FILE=$(TOP_SDC) \
	WALKER_LEF=$(HANDOFF_WALKER)/jloc_walker.lef

$(HANDOFF_TOP)/views_%.sig: $(HANDOFF_TOP)/final.sig $(HANDOFF_WALKER)/jloc_walker.lef $(HANDOFF_WALKER)/jloc_walker_%.lib \
		$(HANDOFF_TOP)/jloc_top_%.spef $(HANDOFF_TOP_VIEWS) FORCE
	@$(call signature,$(filter-out FORCE,$^) $(TOP_COMMON),$(HANDOFF_TOP_ENV) $*)
$(HANDOFF_TOP)/jloc_top_%.lib: $(HANDOFF_TOP)/views_%.sig
	@mkdir -p $(HANDOFF_WORK)/jloc_top $(HANDOFF_LOGS)
	ln -sfn $(abspath $(TOP)/7_final.odb) $(HANDOFF_WORK)/jloc_top/7_final.odb
	$(HANDOFF_TOP_ENV) WALKER_LIB=$(HANDOFF_WALKER)/jloc_walker_$*.lib VIEW_SPEF=$(HANDOFF_TOP)/jloc_top_$*.spef \
		VIEW_CORNER=$* CORNERS=$* \
		$(call run_pnr,$(HANDOFF_TOP_VIEWS),$(HANDOFF_LOGS)/jloc_top_views_$*.log)
	mv $(HANDOFF_WORK)/jloc_top/jloc_top_$*.lib $@
	$(if $(filter slow,$*),mv $(HANDOFF_WORK)/jloc_top/jloc_top.lef $(@D)/)
$(HANDOFF_TOP)/jloc_top.lef: $(HANDOFF_TOP)/jloc_top_slow.lib ;

# per level: the GDS and routed netlist as the flow wrote them, parasitics
# of every corner with the netlist for LVS, and the constraints of each mode,
# which are written on the level's own parasitics
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
HANDOFF_SDC_ENV_jloc_walker = SDC_FILE=$(WALKER_SDC)
HANDOFF_SDC_ENV_jloc_top = SDC_FILE=$(TOP_SDC) BLOCK_LEF=$(HANDOFF_WALKER)/jloc_walker.lef \
	$(foreach corner,$(HANDOFF_CORNERS),BLOCK_LIB_$(call handoff_upper,$(corner))=$(HANDOFF_WALKER)/jloc_walker_$(corner).lib)
HANDOFF_SDC_BLOCK_jloc_top = $(HANDOFF_WALKER)/jloc_walker.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WALKER)/jloc_walker_$(corner).lib)

define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v &: $(HANDOFF)/$(1)/final.sig
	cp $(handoff_build_$(1))/$(1).gds $(handoff_build_$(1))/$(1).v $(HANDOFF)/$(1)/

$(HANDOFF)/$(1)/layout.sig: $(HANDOFF)/$(1)/final.sig scripts/handoff_layout.tcl FORCE
	@$$(call signature,$$(filter-out FORCE,$$^),$(PLATFORM_DIR) $(HANDOFF_CORNERS))
$(HANDOFF)/$(1)/$(1)_pg.v $(call handoff_spefs,$(1)) &: $(HANDOFF)/$(1)/layout.sig
	@mkdir -p $(HANDOFF_LOGS)
	FINAL_DB=$(handoff_build_$(1))/7_final.odb PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_DIR=$(HANDOFF)/$(1) $$(call run_pnr,scripts/handoff_layout.tcl,$(HANDOFF_LOGS)/$(1)_layout.log)
endef

define handoff_sdc_rules
$(HANDOFF)/$(1)/sdc_$(2).sig: $(HANDOFF)/$(1)/final.sig $(call handoff_spefs,$(1)) $(HANDOFF_SDC_BLOCK_$(1)) \
		scripts/handoff_sdc.tcl flow/lib/setup.tcl $(HANDOFF_SDC_DIR)/clocks.sdc $(HANDOFF_SDC_DIR)/$(1).sdc /opt/signoff/sdc.tcl FORCE
	@$$(call signature,$$(filter-out FORCE,$$^),$(HANDOFF_SDC_ENV_$(1)) $(2))
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/sdc_$(2).sig
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/$(1)
	$(HANDOFF_KIT_ENV) $(HANDOFF_SDC_ENV_$(1)) DESIGN=$(1) RESULTS=$(HANDOFF_WORK)/$(1) FINAL_DB=$(handoff_build_$(1))/7_final.odb \
	SIGNOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) $$(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_sdc_$(2).log)
endef

HANDOFF_LEVELS = jloc_walker jloc_top
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# every view of a level
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

.PHONY: handoff-views
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# read-back
# Every view is read once by a tool that would consume it: the abstract and
# timing views by OpenROAD as the level above reads them, the parasitics and
# each mode's constraints by a timing session on the routed netlist, the GDS
# by KLayout. A warning while parasitics or constraints are read is a failure,
# since it names an object that the netlist lacks.
HANDOFF_CHECKS = $(HANDOFF)/check
HANDOFF_LAYERS_jloc_walker = M1 M2 M3 M4 M5 M6
HANDOFF_LAYERS_jloc_top = M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_PARENT_jloc_walker = CHECK_PARENT=jloc_top CHECK_PARENT_NETLIST=$(HANDOFF_TOP)/jloc_top.v
HANDOFF_BLOCK_LEFS_jloc_top = $(HANDOFF_WALKER)/jloc_walker.lef
handoff_block_lib_jloc_top = $(HANDOFF_WALKER)/jloc_walker_$(1).lib

handoff_check_env = CHECK_DESIGN=$(1) CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_BLOCK_LEFS_$(1))" \
	$(foreach corner,$(HANDOFF_CORNERS),CHECK_LIBS_$(call handoff_upper,$(corner))="$(if $(filter typical,$(corner)),$(LIBS_TYPICAL),$(LIBS_$(call handoff_upper,$(corner)))) $(call handoff_block_lib_$(1),$(corner))")
handoff_views_env = $(call handoff_check_env,$(1)) CHECK_LEF=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	CHECK_DEF=$(handoff_build_$(1))/$(1).def CHECK_LAYERS="$(HANDOFF_LAYERS_$(1))" $(HANDOFF_PARENT_$(1)) \
	$(foreach corner,$(HANDOFF_CORNERS),CHECK_LIB_$(call handoff_upper,$(corner))=$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_timing_env = $(call handoff_check_env,$(1)) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SDC=$(2) \
	$(foreach corner,$(HANDOFF_CORNERS),CHECK_SPEF_$(call handoff_upper,$(corner))=$(HANDOFF)/$(1)/$(1)_$(corner).spef)
handoff_openroad = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
# $(call handoff_quiet,LOG): fail on any warning from the first "INFO  reading" line on
handoff_quiet = awk '/^INFO  reading / { on = 1 } on && /^(\[(WARNING|ERROR) |Warning|Error)/ { print "FAIL  " $$0; bad = 1 } END { exit bad }' $(1)
handoff_gds = klayout -zz -rd gds=$(2) -rd top=$(1) -rd def_file=$(handoff_build_$(1))/$(1).def \
	-rd empty='fake(ram7|regfile)_.*' -r scripts/check_gds.py

define handoff_check_rules
$(HANDOFF_CHECKS)/$(1)_views.log: $(call handoff_views,$(1)) $(call handoff_views,jloc_top) scripts/check_handoff_views.tcl
	@mkdir -p $$(@D)
	$(call handoff_views_env,$(1),$(HANDOFF)/$(1)/$(1).lef) $(handoff_openroad) scripts/check_handoff_views.tcl > $$@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO|Error)' $$@.new; exit 1; }
	mv $$@.new $$@
	grep -E '^(PASS|FAIL|INFO) ' $$@

$(HANDOFF_CHECKS)/$(1)_gds.log: $(HANDOFF)/$(1)/$(1).gds scripts/check_gds.py
	@mkdir -p $$(@D)
	$(call handoff_gds,$(1),$$<) > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

define handoff_timing_rules
$(HANDOFF_CHECKS)/$(1)_timing_$(2).log: $(call handoff_views,$(1)) $(call handoff_views,jloc_walker) scripts/check_handoff_timing.tcl
	@mkdir -p $$(@D)
	$(call handoff_timing_env,$(1),$(HANDOFF)/$(1)/$(1)_$(2).sdc) $(handoff_openroad) scripts/check_handoff_timing.tcl > $$@.new 2>&1 \
		|| { grep -E '^(PASS|FAIL|INFO|Error)' $$@.new; exit 1; }
	$$(call handoff_quiet,$$@.new)
	mv $$@.new $$@
	grep -E '^(PASS|FAIL|INFO) ' $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing_rules,$(level),$(mode)))))

HANDOFF_READ_BACK = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/$(level)_views.log $(HANDOFF_CHECKS)/$(level)_gds.log \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level)_timing_$(mode).log))

.PHONY: handoff handoff-negative handoff-read-back handoff-negative-read-back
# the views of the layouts that WALKER and TOP name, written into HANDOFF and read back;
handoff: handoff-read-back
handoff-negative: handoff-negative-read-back
handoff-read-back: $(HANDOFF_READ_BACK)
	@echo "hand-off views of $(HANDOFF_LEVELS) in $(HANDOFF), each read back"

# Each read-back must fail on a bad input: a Liberty port renamed, an abstract
# pin on another layer, a SPEF net renamed, constraints that name a missing
# port, and the walker's GDS taken for the top's.
HANDOFF_NEGATIVE = $(HANDOFF)/negative
handoff-negative-read-back: $(call handoff_views,jloc_walker) $(call handoff_views,jloc_top)
	@mkdir -p $(HANDOFF_NEGATIVE)
	sed 's/^\(    pin("\)epoch\(") {\)$$/\1epoch_renamed\2/' $(HANDOFF_WALKER)/jloc_walker_slow.lib > $(HANDOFF_NEGATIVE)/jloc_walker_slow.lib
	grep -q 'pin("epoch_renamed")' $(HANDOFF_NEGATIVE)/jloc_walker_slow.lib
	! $(call handoff_views_env,jloc_walker,$(HANDOFF_WALKER)/jloc_walker.lef) CHECK_LIB_SLOW=$(HANDOFF_NEGATIVE)/jloc_walker_slow.lib \
		$(handoff_openroad) scripts/check_handoff_views.tcl > $(HANDOFF_NEGATIVE)/liberty.log 2>&1
	grep '^FAIL  liberty slow: .* ports as the abstract' $(HANDOFF_NEGATIVE)/liberty.log
	awk '/^  PIN core_clk$$/ { pin = 1 } pin && /LAYER M4 ;/ { sub(/M4/, "M3"); pin = 0 } { print }' \
		$(HANDOFF_WALKER)/jloc_walker.lef > $(HANDOFF_NEGATIVE)/jloc_walker.lef
	! cmp -s $(HANDOFF_WALKER)/jloc_walker.lef $(HANDOFF_NEGATIVE)/jloc_walker.lef
	! $(call handoff_views_env,jloc_walker,$(HANDOFF_NEGATIVE)/jloc_walker.lef) \
		$(handoff_openroad) scripts/check_handoff_views.tcl > $(HANDOFF_NEGATIVE)/lef.log 2>&1
	grep '^FAIL  abstract: every pin on the layout.s layer .*core_clk (M4)' $(HANDOFF_NEGATIVE)/lef.log
	sed -E '0,/^(\*[0-9]+ )(net[0-9]+)$$/s//\1\2_renamed/' $(HANDOFF_WALKER)/jloc_walker_slow.spef > $(HANDOFF_NEGATIVE)/jloc_walker_slow.spef
	grep -q '^\*[0-9]* net[0-9]*_renamed$$' $(HANDOFF_NEGATIVE)/jloc_walker_slow.spef
	! $(call handoff_timing_env,jloc_walker,$(HANDOFF_WALKER)/jloc_walker_func.sdc) CHECK_SPEF_SLOW=$(HANDOFF_NEGATIVE)/jloc_walker_slow.spef \
		$(handoff_openroad) scripts/check_handoff_timing.tcl > $(HANDOFF_NEGATIVE)/spef.log 2>&1
	grep '^FAIL  parasitics slow: every loaded net annotated' $(HANDOFF_NEGATIVE)/spef.log
	! $(call handoff_quiet,$(HANDOFF_NEGATIVE)/spef.log) > $(HANDOFF_NEGATIVE)/spef_warnings.log
	grep '_renamed' $(HANDOFF_NEGATIVE)/spef_warnings.log
	{ cat $(HANDOFF_WALKER)/jloc_walker_func.sdc && echo 'set_load 10 [get_ports walk_missing]'; } > $(HANDOFF_NEGATIVE)/jloc_walker_func.sdc
	$(call handoff_timing_env,jloc_walker,$(HANDOFF_NEGATIVE)/jloc_walker_func.sdc) \
		$(handoff_openroad) scripts/check_handoff_timing.tcl > $(HANDOFF_NEGATIVE)/sdc.log 2>&1
	! $(call handoff_quiet,$(HANDOFF_NEGATIVE)/sdc.log) > $(HANDOFF_NEGATIVE)/sdc_warnings.log
	grep 'walk_missing' $(HANDOFF_NEGATIVE)/sdc_warnings.log
	! $(call handoff_gds,jloc_top,$(HANDOFF_WALKER)/jloc_walker.gds) > $(HANDOFF_NEGATIVE)/gds.log 2>&1
	grep '^FAIL  top cell jloc_top and no other (jloc_walker)' $(HANDOFF_NEGATIVE)/gds.log
	@echo "every hand-off read-back failed on its bad input"
