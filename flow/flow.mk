# Implementation flow: synthesis of any level and the walker's back end.
# Included by the top Makefile after tools/tools.mk.

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# kit
# KIT_VTS lists the threshold flavours that synthesis and repair may use; the
# first gives the flip-flops and clock buffers.
KIT_VTS ?= R
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(KIT_VTS),$(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
LIBS_SLOW = $(call kit_libs,SS) $(MACRO_LIBS)
LIBS_FAST = $(call kit_libs,FF) $(MACRO_LIBS)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Scan flops come in after the floorplan, DFFHQx4 and the falling-edge flops
# have no scan twin, and the smallest cells crowd the pins.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" KIT_VTS="$(KIT_VTS)"

# content signatures
# Each result depends on a signature of its inputs rather than on their dates.
# The signature file lists the hash of every input file and the settings, and
# is rewritten only when that list changes, so a stage is redone when an
# input's content changes, and a touched or identically rebuilt input costs
# nothing downstream. A missing input stops the build.
# $(call signature,FILES,SETTINGS)
signature = { sha256sum $(1) && echo '$(strip $(2))'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:

# Signatures made by pattern rules would else be removed as intermediate files.
.NOTINTERMEDIATE: $(BUILD_DIR)/%/synth.sig $(BUILD_DIR)/jloc_walker/views_%.sig
.PRECIOUS: $(BUILD_DIR)/%/synth.sig $(BUILD_DIR)/jloc_walker/views_%.sig

# synthesis of a level: $(BUILD_DIR)/LEVEL/synth.v
# Per level, SYNTH_SDC_LEVEL names the constraints, SYNTH_BLACKBOXES_LEVEL the
# hardened blocks and SYNTH_LIBS_LEVEL their timing views.
RTL_FILE_LIST ?= rtl/files.f
RTL_SOURCES = $(RTL_FILE_LIST) $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f rtl/*/*.f macros/*.v)
SYNTH_EFFORT ?= medium

$(BUILD_DIR)/%/synth.sig: $(RTL_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^) $(SYNTH_LIBS_$*),$(LIBS_SLOW) $(SYNTH_SDC_$*) $(SYNTH_BLACKBOXES_$*) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(CELL_LEFS))

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.sig
	DESIGN=$* FILE_LIST=$(RTL_FILE_LIST) SDC_FILE=$(or $(SYNTH_SDC_$*),constraints/$*.sdc) \
	LIB_FILES="$(LIBS_SLOW) $(SYNTH_LIBS_$*)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	DONT_USE="$(DONT_USE_CELLS)" BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(@D) $(call run_synth,$(@D)/synth.log)

# walker back end
WALKER = $(BUILD_DIR)/jloc_walker
WALKER_SDC = constraints/jloc_walker.sdc
WALKER_COMMON = $(wildcard flow/lib/*.tcl) flow/walker/setup.tcl constraints/clocks.sdc $(WALKER_SDC) constraints/jloc_walker_views.sdc
WALKER_ENV = $(KIT_ENV) DESIGN=jloc_walker RESULTS=$(WALKER) SDC_FILE=$(WALKER_SDC)
walker_inputs = $(filter-out FORCE,$^) $(WALKER_COMMON)

$(WALKER)/2_floorplan.sig: $(WALKER)/synth.v flow/walker/floorplan.tcl flow/walker/pins.tcl flow/walker/pdn.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/2_floorplan.odb: $(WALKER)/2_floorplan.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/floorplan.tcl,$(WALKER)/2_floorplan.log)

$(WALKER)/3_1_gplace.sig: $(WALKER)/2_floorplan.odb flow/walker/place.tcl flow/walker/scan.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/3_1_gplace.odb: $(WALKER)/3_1_gplace.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/place.tcl,$(WALKER)/3_1_gplace.log)

$(WALKER)/3_place.sig: $(WALKER)/3_1_gplace.odb flow/walker/legalize.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/3_place.odb $(WALKER)/3_place.def &: $(WALKER)/3_place.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/legalize.tcl,$(WALKER)/3_place.log)

$(WALKER)/4_cts.sig: $(WALKER)/3_place.odb flow/walker/clock.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/4_cts.odb: $(WALKER)/4_cts.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/clock.tcl,$(WALKER)/4_cts.log)

$(WALKER)/5_route.sig: $(WALKER)/4_cts.odb flow/walker/route.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/5_route.odb: $(WALKER)/5_route.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/route.tcl,$(WALKER)/5_route.log)

$(WALKER)/6_eco.sig: $(WALKER)/5_route.odb flow/walker/eco.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/6_eco.odb: $(WALKER)/6_eco.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/eco.tcl,$(WALKER)/6_eco.log)

$(WALKER)/7_final.sig: $(WALKER)/6_eco.odb flow/walker/final.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV))
$(WALKER)/7_final.odb $(WALKER)/jloc_walker.def $(WALKER)/jloc_walker.v &: $(WALKER)/7_final.sig
	$(WALKER_ENV) $(call run_pnr,flow/walker/final.tcl,$(WALKER)/7_final.log)

# GDS merge of the final DEF with the cells' layouts. The macros of the kit
# have no layout and stay empty. The technology file is a run-time copy that
# names the LEF files by absolute path, since a copy elsewhere would resolve
# them from the DEF's folder.
KIT_GDS = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(WALKER)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(WALKER)/gds.sig: $(WALKER)/jloc_walker.def $(WALKER)/klayout.lyt $(KIT_GDS) $(FLOW_HOME)/util/def2stream.py FORCE
	@$(call signature,$(filter-out FORCE,$^),)
$(WALKER)/jloc_walker.gds: $(WALKER)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_walker \
	  -rd in_def=$(WALKER)/jloc_walker.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(WALKER)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(WALKER)/7_gds.log 2>&1 || { tail -20 $(WALKER)/7_gds.log; exit 1; }

# hand-off views of the final database, one timing view per corner, each in
# a session of its own; the slow corner's session also writes the abstract
$(WALKER)/views_%.sig: $(WALKER)/7_final.odb flow/walker/views.tcl FORCE
	@$(call signature,$(walker_inputs),$(WALKER_ENV) $*)
$(WALKER)/jloc_walker_%.lib: $(WALKER)/views_%.sig
	$(WALKER_ENV) VIEW_CORNER=$* CORNERS=$* $(call run_pnr,flow/walker/views.tcl,$(WALKER)/8_views_$*.log)
$(WALKER)/jloc_walker.lef: $(WALKER)/jloc_walker_slow.lib ;

# layout picture for the run records: cells by unit, macros and pin groups.
# KLayout runs with -z rather than -zz, since the labels are painted with Qt
# fonts, which need its application object.
$(WALKER)/jloc_walker.png: $(WALKER)/jloc_walker.def flow/walker/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd defname=$< -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd png=$@ -r flow/walker/picture.py > $(WALKER)/picture.log 2>&1 || { tail -20 $(WALKER)/picture.log; exit 1; }

# equivalence of the netlist after global placement with the RTL
$(WALKER)/equiv.sig: $(WALKER)/synth.v $(WALKER)/3_1_gplace.odb tools/equiv.sh FORCE
	@$(call signature,$(filter-out FORCE,$^) $(WALKER)/reference.v $(WALKER)/3_1_gplace.v,$(LIBS_SLOW))
$(WALKER)/equiv.ok: $(WALKER)/equiv.sig
	LIB_FILES="$(LIBS_SLOW)" EQUIV_CLOCKS="core_clk ring_clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	EQUIV_HINTS=$(WALKER)/hints \
	$(call run_equiv,$(WALKER)/reference.v,$(WALKER)/3_1_gplace.v,jloc_walker,$(WALKER)/equiv,$(WALKER)/equiv.log)
	touch $@

.PHONY: walker-synth walker-floorplan walker-gplace walker-place walker-cts walker-route walker-eco walker-gds walker-views walker-picture
walker-synth: $(WALKER)/synth.v
walker-floorplan: $(WALKER)/2_floorplan.odb
walker-gplace: $(WALKER)/3_1_gplace.odb
walker-place: $(WALKER)/3_place.odb
walker-cts: $(WALKER)/4_cts.odb
walker-route: $(WALKER)/5_route.odb
walker-eco: $(WALKER)/6_eco.odb
walker-gds: $(WALKER)/jloc_walker.gds
walker-views: $(WALKER)/jloc_walker_slow.lib $(WALKER)/jloc_walker_fast.lib $(WALKER)/jloc_walker.lef
walker-picture: $(WALKER)/jloc_walker.png

# CI: the walker through global placement, whose checks stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, then equivalence of its netlist with the RTL
.PHONY: ci-walker ci-walker-early
ci-walker: $(WALKER)/equiv.ok

# sign-off's early checks (constraints in every mode and corner, taps) on
# the placed walker
ci-walker-early: $(WALKER)/3_place.def
	signoff run signoff/jloc_walker.toml --early $< -j $(TOOL_THREADS) --out $(BUILD_DIR)/signoff/ci_walker_early
