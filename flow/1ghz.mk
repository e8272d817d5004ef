# The 1.0 GHz grade of the 800 MHz release, in the same outlines and with the top's ports where
# they are, built from the same sources (flow/src.mk). The grade has its own constraints (constraints/1ghz/), its own stage scripts by
# level (flow/walker_1ghz/, flow/top_1ghz/) and its own build folders; the 800 MHz flow is untouched.

G1 = $(BUILD_DIR)/1ghz
G1_SRC = $(SRC)
G1_SDC_DIR = constraints/1ghz

# Vt policy: synthesis maps to regular-threshold cells only, so that every flop, clock buffer and
# most of the logic stay RVT. Place and route load the low and super-low flavours too, and only
# repair puts them in, on paths that miss.
G1_VTS = R L SL
g1_libs = $(foreach vt,$(G1_VTS),$(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
G1_LIBS_SLOW = $(call g1_libs,SS) $(MACRO_LIBS)
G1_LIBS_FAST = $(call g1_libs,FF) $(MACRO_LIBS)
G1_CELL_LEFS = $(foreach vt,$(G1_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
G1_KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIBS_SLOW="$(G1_LIBS_SLOW)" LIBS_FAST="$(G1_LIBS_FAST)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(G1_CELL_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" KIT_VTS="$(G1_VTS)"

.NOTINTERMEDIATE: $(G1)/jloc_walker/views_%.sig
.PRECIOUS: $(G1)/jloc_walker/views_%.sig

# walker synthesis at 1.0 ns, regular threshold only
G1_WALKER = $(G1)/jloc_walker
G1_WALKER_SDC = $(G1_SDC_DIR)/jloc_walker.sdc
$(G1_WALKER)/synth.sig: $(G1_SRC)/files.f $(wildcard $(G1_SDC_DIR)/*.sdc) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^) $(shell cat $(G1_SRC)/files.f 2>/dev/null),$(LIBS_SLOW) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(CELL_LEFS))
$(G1_WALKER)/synth.v: $(G1_WALKER)/synth.sig
	DESIGN=jloc_walker FILE_LIST=$(G1_SRC)/files.f SDC_FILE=$(G1_WALKER_SDC) \
	LIB_FILES="$(LIBS_SLOW)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(@D) $(call run_synth,$(@D)/synth.log)

# walker back end, stage by stage as in the 800 MHz flow
G1_WALKER_COMMON = $(wildcard flow/lib/*.tcl) flow/walker/setup.tcl flow/walker_1ghz/setup.tcl $(wildcard $(G1_SDC_DIR)/*.sdc)
G1_WALKER_ENV = $(G1_KIT_ENV) DESIGN=jloc_walker RESULTS=$(G1_WALKER) SDC_FILE=$(G1_WALKER_SDC)
g1_walker_inputs = $(filter-out FORCE,$^) $(G1_WALKER_COMMON)

$(G1_WALKER)/2_floorplan.sig: $(G1_WALKER)/synth.v flow/walker_1ghz/floorplan.tcl flow/walker/pins.tcl flow/walker/pdn.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/2_floorplan.odb: $(G1_WALKER)/2_floorplan.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/floorplan.tcl,$(G1_WALKER)/2_floorplan.log)

$(G1_WALKER)/3_1_gplace.sig: $(G1_WALKER)/2_floorplan.odb flow/walker_1ghz/place.tcl flow/walker/scan.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/3_1_gplace.odb: $(G1_WALKER)/3_1_gplace.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/place.tcl,$(G1_WALKER)/3_1_gplace.log)

$(G1_WALKER)/3_place.sig: $(G1_WALKER)/3_1_gplace.odb flow/walker_1ghz/legalize.tcl flow/lib/spares.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/3_place.odb $(G1_WALKER)/3_place.def $(G1_WALKER)/spares.rpt &: $(G1_WALKER)/3_place.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/legalize.tcl,$(G1_WALKER)/3_place.log)

$(G1_WALKER)/4_cts.sig: $(G1_WALKER)/3_place.odb flow/walker_1ghz/clock.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/4_cts.odb: $(G1_WALKER)/4_cts.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/clock.tcl,$(G1_WALKER)/4_cts.log)

$(G1_WALKER)/5_route.sig: $(G1_WALKER)/4_cts.odb flow/walker_1ghz/route.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/5_route.odb: $(G1_WALKER)/5_route.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/route.tcl,$(G1_WALKER)/5_route.log)

$(G1_WALKER)/6_eco.sig: $(G1_WALKER)/5_route.odb flow/walker_1ghz/eco.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/6_eco.odb: $(G1_WALKER)/6_eco.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/eco.tcl,$(G1_WALKER)/6_eco.log)

$(G1_WALKER)/7_final.sig: $(G1_WALKER)/6_eco.odb flow/walker_1ghz/final.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV))
$(G1_WALKER)/7_final.odb $(G1_WALKER)/jloc_walker.def $(G1_WALKER)/jloc_walker.v &: $(G1_WALKER)/7_final.sig
	$(G1_WALKER_ENV) $(call run_pnr,flow/walker_1ghz/final.tcl,$(G1_WALKER)/7_final.log)

G1_KIT_GDS = $(foreach vt,$(G1_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(G1_WALKER)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(G1_CELL_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@
$(G1_WALKER)/gds.sig: $(G1_WALKER)/jloc_walker.def $(G1_WALKER)/klayout.lyt $(G1_KIT_GDS) $(FLOW_HOME)/util/def2stream.py FORCE
	@$(call signature,$(filter-out FORCE,$^),)
$(G1_WALKER)/jloc_walker.gds: $(G1_WALKER)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_walker \
	  -rd in_def=$(G1_WALKER)/jloc_walker.def -rd in_files="$(G1_KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(G1_WALKER)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(G1_WALKER)/7_gds.log 2>&1 || { tail -20 $(G1_WALKER)/7_gds.log; exit 1; }

# hand-off views, one timing view per corner, each in a session of its own
$(G1_WALKER)/views_%.sig: $(G1_WALKER)/7_final.odb flow/walker_1ghz/views.tcl FORCE
	@$(call signature,$(g1_walker_inputs),$(G1_WALKER_ENV) $*)
$(G1_WALKER)/jloc_walker_%.lib: $(G1_WALKER)/views_%.sig
	$(G1_WALKER_ENV) VIEW_CORNER=$* CORNERS=$* $(call run_pnr,flow/walker_1ghz/views.tcl,$(G1_WALKER)/8_views_$*.log)
$(G1_WALKER)/jloc_walker.lef: $(G1_WALKER)/jloc_walker_slow.lib ;

$(G1_WALKER)/jloc_walker.png: $(G1_WALKER)/jloc_walker.def flow/walker/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd defname=$< -rd lefs="$(TECH_LEF) $(G1_CELL_LEFS)" \
	  -rd png=$@ -r flow/walker/picture.py > $(G1_WALKER)/picture.log 2>&1 || { tail -20 $(G1_WALKER)/picture.log; exit 1; }

# equivalence of the netlist after global placement with the grade's synthesis
$(G1_WALKER)/equiv.sig: $(G1_WALKER)/synth.v $(G1_WALKER)/3_1_gplace.odb tools/equiv.sh FORCE
	@$(call signature,$(filter-out FORCE,$^) $(G1_WALKER)/reference.v $(G1_WALKER)/3_1_gplace.v,$(G1_LIBS_SLOW))
$(G1_WALKER)/equiv.ok: $(G1_WALKER)/equiv.sig
	LIB_FILES="$(G1_LIBS_SLOW)" EQUIV_CLOCKS="core_clk ring_clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	EQUIV_HINTS=$(G1_WALKER)/hints \
	$(call run_equiv,$(G1_WALKER)/reference.v,$(G1_WALKER)/3_1_gplace.v,jloc_walker,$(G1_WALKER)/equiv,$(G1_WALKER)/equiv.log)
	touch $@

.PHONY: g1-walker-synth g1-walker-floorplan g1-walker-gplace g1-walker-place g1-walker-cts g1-walker-route g1-walker-eco \
	g1-walker-final g1-walker-gds g1-walker-views g1-walker-picture g1-walker-equiv
g1-walker-synth: $(G1_WALKER)/synth.v
g1-walker-floorplan: $(G1_WALKER)/2_floorplan.odb
g1-walker-gplace: $(G1_WALKER)/3_1_gplace.odb
g1-walker-place: $(G1_WALKER)/3_place.odb
g1-walker-cts: $(G1_WALKER)/4_cts.odb
g1-walker-route: $(G1_WALKER)/5_route.odb
g1-walker-eco: $(G1_WALKER)/6_eco.odb
g1-walker-final: $(G1_WALKER)/7_final.odb
g1-walker-gds: $(G1_WALKER)/jloc_walker.gds
g1-walker-views: $(G1_WALKER)/jloc_walker_slow.lib $(G1_WALKER)/jloc_walker_fast.lib $(G1_WALKER)/jloc_walker.lef
g1-walker-picture: $(G1_WALKER)/jloc_walker.png
g1-walker-equiv: $(G1_WALKER)/equiv.ok

# top
# The top works on its own copy of the grade walker's hand-off files, as the 800 MHz top does.
G1_TOP = $(G1)/jloc_top
G1_TOP_SDC = $(G1_SDC_DIR)/jloc_top.sdc
G1_TOP_WALKER = $(G1_TOP)/walker
G1_WALKER_HANDOFF = $(G1_WALKER)/jloc_walker.lef $(G1_WALKER)/jloc_walker.gds $(G1_WALKER)/jloc_walker_slow.lib \
	$(G1_WALKER)/jloc_walker_fast.lib $(G1_WALKER)/7_final.odb
G1_TOP_WALKER_FILES = $(addprefix $(G1_TOP_WALKER)/,jloc_walker.lef jloc_walker.gds jloc_walker_slow.lib jloc_walker_fast.lib \
	jloc_walker_typical.lib)

$(G1_TOP_WALKER)/copy.sig: $(G1_WALKER_HANDOFF) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^),)
$(G1_TOP_WALKER)/7_final.odb: $(G1_TOP_WALKER)/copy.sig
	cp $(G1_WALKER_HANDOFF) $(@D)/
$(G1_TOP_WALKER)/typical.sig: $(G1_TOP_WALKER)/7_final.odb flow/walker_1ghz/views.tcl FORCE
	@$(call signature,$(filter-out FORCE,$^) $(G1_WALKER_COMMON),)
$(G1_TOP_WALKER)/jloc_walker_typical.lib: $(G1_TOP_WALKER)/typical.sig
	$(G1_WALKER_ENV) RESULTS=$(@D) LIBS_TYPICAL="$(call g1_libs,TT) $(MACRO_LIBS)" VIEW_CORNER=typical CORNERS=typical \
		$(call run_pnr,flow/walker_1ghz/views.tcl,$(@D)/views_typical.log)
$(filter-out %typical.lib,$(G1_TOP_WALKER_FILES)): $(G1_TOP_WALKER)/7_final.odb ;

# top synthesis at 1.0 ns with the walkers as hardened blocks, regular threshold only
$(G1_TOP)/synth.sig: $(G1_SRC)/files.f $(wildcard $(G1_SDC_DIR)/*.sdc) tools/synth.tcl $(G1_TOP_WALKER)/jloc_walker_slow.lib FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^) $(shell cat $(G1_SRC)/files.f 2>/dev/null),$(LIBS_SLOW) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(CELL_LEFS))
$(G1_TOP)/synth.v: $(G1_TOP)/synth.sig
	DESIGN=jloc_top FILE_LIST=$(G1_SRC)/files.f SDC_FILE=$(G1_TOP_SDC) \
	LIB_FILES="$(LIBS_SLOW) $(G1_TOP_WALKER)/jloc_walker_slow.lib" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	DONT_USE="$(DONT_USE_CELLS)" BLACKBOXES=jloc_walker SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(@D) $(call run_synth,$(@D)/synth.log)

G1_TOP_COMMON = flow/top_1ghz/setup.tcl flow/top_1ghz/settings.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(G1_SDC_DIR)/*.sdc)
G1_TOP_ENV = $(G1_KIT_ENV) DESIGN=jloc_top RESULTS=$(G1_TOP) SDC_FILE=$(G1_TOP_SDC) NETLIST=$(G1_TOP)/synth.v \
	WALKER_LEF=$(G1_TOP_WALKER)/jloc_walker.lef WALKER_LIB_SLOW=$(G1_TOP_WALKER)/jloc_walker_slow.lib \
	WALKER_LIB_FAST=$(G1_TOP_WALKER)/jloc_walker_fast.lib
g1_top_inputs = $(filter-out FORCE,$^) $(G1_TOP_COMMON)

$(G1_TOP)/2_floorplan.sig: $(G1_TOP)/synth.v flow/top_1ghz/floorplan.tcl flow/top_1ghz/pins.tcl flow/top_1ghz/grid.tcl \
		$(G1_TOP_WALKER_FILES) FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/2_floorplan.odb: $(G1_TOP)/2_floorplan.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/floorplan.tcl,$(G1_TOP)/2_floorplan.log)

$(G1_TOP)/3_place.sig: $(G1_TOP)/2_floorplan.odb flow/top_1ghz/place.tcl flow/top_1ghz/pin_stage.tcl flow/lib/spares.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/3_place.odb $(G1_TOP)/3_place.def $(G1_TOP)/spares.rpt &: $(G1_TOP)/3_place.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/place.tcl,$(G1_TOP)/3_place.log)

$(G1_TOP)/4_cts.sig: $(G1_TOP)/3_place.odb flow/top_1ghz/clock.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/4_cts.odb: $(G1_TOP)/4_cts.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/clock.tcl,$(G1_TOP)/4_cts.log)

$(G1_TOP)/5_1_groute.sig: $(G1_TOP)/4_cts.odb flow/top_1ghz/groute.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/5_1_groute.odb: $(G1_TOP)/5_1_groute.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/groute.tcl,$(G1_TOP)/5_1_groute.log)

$(G1_TOP)/5_route.sig: $(G1_TOP)/5_1_groute.odb flow/top_1ghz/route.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/5_route.odb: $(G1_TOP)/5_route.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/route.tcl,$(G1_TOP)/5_route.log)

$(G1_TOP)/6_eco.sig: $(G1_TOP)/5_route.odb flow/top_1ghz/eco.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/6_eco.odb: $(G1_TOP)/6_eco.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/eco.tcl,$(G1_TOP)/6_eco.log)

$(G1_TOP)/7_final.sig: $(G1_TOP)/6_eco.odb flow/top_1ghz/final.tcl FORCE
	@$(call signature,$(g1_top_inputs),$(G1_TOP_ENV))
$(G1_TOP)/7_final.odb $(G1_TOP)/jloc_top.def $(G1_TOP)/jloc_top.v &: $(G1_TOP)/7_final.sig
	$(G1_TOP_ENV) $(call run_pnr,flow/top_1ghz/final.tcl,$(G1_TOP)/7_final.log)

$(G1_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(G1_CELL_LEFS) $(abspath $(G1_TOP_WALKER)/jloc_walker.lef),<lef-files>$(lef)</lef-files>)|' $< > $@
$(G1_TOP)/gds.sig: $(G1_TOP)/jloc_top.def $(G1_TOP)/klayout.lyt $(G1_KIT_GDS) $(FLOW_HOME)/util/def2stream.py $(G1_TOP_WALKER)/jloc_walker.gds FORCE
	@$(call signature,$(filter-out FORCE,$^),)
$(G1_TOP)/jloc_top.gds: $(G1_TOP)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_top \
	  -rd in_def=$(G1_TOP)/jloc_top.def -rd in_files="$(G1_KIT_GDS) $(G1_TOP_WALKER)/jloc_walker.gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(G1_TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(G1_TOP)/7_gds.log 2>&1 || { tail -20 $(G1_TOP)/7_gds.log; exit 1; }

.PHONY: g1-top-synth g1-top-floorplan g1-top-place g1-top-cts g1-top-groute g1-top-route g1-top-eco g1-top-final g1-top-gds g1-top-picture
g1-top-synth: $(G1_TOP)/synth.v
g1-top-floorplan: $(G1_TOP)/2_floorplan.odb
g1-top-place: $(G1_TOP)/3_place.odb
g1-top-cts: $(G1_TOP)/4_cts.odb
g1-top-groute: $(G1_TOP)/5_1_groute.odb
g1-top-route: $(G1_TOP)/5_route.odb
g1-top-eco: $(G1_TOP)/6_eco.odb
g1-top-final: $(G1_TOP)/jloc_top.def
g1-top-gds: $(G1_TOP)/jloc_top.gds
g1-top-picture:
	$(MAKE) top-picture TOP_PICTURE_DEF=$(G1_TOP)/jloc_top.def TOP_PICTURE_WALKER_LEF=$(G1_TOP_WALKER)/jloc_walker.lef \
	  TOP_PICTURE=$(G1_TOP)/jloc_top.png CELL_LEFS="$(G1_CELL_LEFS)"

# CI: the grade's walker through placement, sign-off's early checks on it, and equivalence of
# its netlist after global placement with the grade's synthesis
.PHONY: ci-1ghz-walker
ci-1ghz-walker: $(G1_WALKER)/equiv.ok $(G1_WALKER)/3_place.def
	signoff run signoff/jloc_walker_1ghz.toml --early $(G1_WALKER)/3_place.def -j $(TOOL_THREADS) --out $(BUILD_DIR)/signoff/ci_1ghz_walker_early

# hand-off views of the grade, written beside the 800 MHz release's and read back in the same way
G1_HANDOFF_VARS = WALKER=$(G1_WALKER) TOP=$(G1_TOP) HANDOFF=$(G1)/handoff KIT_VTS="$(G1_VTS)" \
	WALKER_SDC=$(G1_WALKER_SDC) TOP_SDC=$(G1_TOP_SDC) HANDOFF_WALKER_VIEWS=flow/walker_1ghz/views.tcl \
	HANDOFF_TOP_VIEWS=flow/top_1ghz/views.tcl HANDOFF_SDC_DIR=$(G1_SDC_DIR)
.PHONY: handoff-1ghz handoff-negative-1ghz
handoff: handoff-1ghz
handoff-1ghz: g1-walker-gds g1-top-gds
	$(MAKE) handoff-read-back $(G1_HANDOFF_VARS)
	$(MAKE) check-top-pins-1ghz
handoff-negative-1ghz: g1-walker-gds g1-top-gds
	$(MAKE) handoff-negative-read-back $(G1_HANDOFF_VARS)

# The walker's port budgets against the top's side of each flat path, and the check seen to fail
# with budgets 100 ps short.
G1_BUDGETS = BUDGET_CORNER=SS TOP_OUT=$(BUILD_DIR)/signoff/jloc_top_1ghz PARTITION_OUT=$(BUILD_DIR)/signoff/jloc_walker_1ghz \
	BUDGET_PERIOD_PS=1000 PARTITION_INSTANCES="u_walker0 u_walker1 u_walker2 u_walker3" SDC_FILES=$(G1_TOP_SDC) \
	BUDGET_LIBS="$(call g1_libs,SS) $(MACRO_LIBS)"
.PHONY: walker-budgets-1ghz
walker-budgets-1ghz:
	@mkdir -p $(G1)/checks
	$(G1_BUDGETS) BUDGET_INPUT_PS=600 BUDGET_OUTPUT_PS=600 $(OPENSTA) -no_init -no_splash -exit scripts/walker_budgets.tcl \
		> $(G1)/checks/walker_budgets.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO)' $(G1)/checks/walker_budgets.log; \
		test $$status -eq 0
	! $(G1_BUDGETS) BUDGET_INPUT_PS=500 BUDGET_OUTPUT_PS=500 $(OPENSTA) -no_init -no_splash -exit scripts/walker_budgets.tcl \
		> $(G1)/checks/walker_budgets_negative.log 2>&1
	grep -E '^FAIL  SS: the walker.s (input|output) budget of 500 ps is short' $(G1)/checks/walker_budgets_negative.log

# sign-off of both grade levels, the walker first, since the top's levels check reads its run
.PHONY: signoff-walker-1ghz signoff-top-1ghz
signoff-walker-1ghz: g1-walker-gds g1-walker-views
	signoff run signoff/jloc_walker_1ghz.toml -j 8 $(SIGNOFF_FLAGS)
signoff-top-1ghz: g1-top-gds
	signoff run signoff/jloc_top_1ghz.toml -j 8 $(SIGNOFF_FLAGS)

# the grade alone: both levels to GDS, sign-off of each, then the own checks
.PHONY: signoff-1ghz
signoff-1ghz:
	status=0; \
	$(MAKE) signoff-walker-1ghz || status=1; \
	$(MAKE) signoff-top-1ghz || status=1; \
	$(MAKE) own-checks-1ghz || status=1; \
	exit $$status
