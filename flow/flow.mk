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

# synthesis of a level: $(BUILD_DIR)/LEVEL/synth.v
# Per level, SYNTH_SDC_LEVEL names the constraints, SYNTH_BLACKBOXES_LEVEL the
# hardened blocks and SYNTH_LIBS_LEVEL their timing views.
RTL_FILE_LIST ?= rtl/files.f
RTL_SOURCES = $(RTL_FILE_LIST) $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f rtl/*/*.f macros/*.v)
SYNTH_EFFORT ?= medium

$(BUILD_DIR)/%/synth.v: $(RTL_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(@D)
	DESIGN=$* FILE_LIST=$(RTL_FILE_LIST) SDC_FILE=$(or $(SYNTH_SDC_$*),constraints/$*.sdc) \
	LIB_FILES="$(LIBS_SLOW) $(SYNTH_LIBS_$*)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	DONT_USE="$(DONT_USE_CELLS)" BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(@D) $(call run_synth,$(@D)/synth.log)

# walker back end
WALKER = $(BUILD_DIR)/jloc_walker
WALKER_SDC = constraints/jloc_walker.sdc
WALKER_COMMON = $(wildcard flow/lib/*.tcl) flow/walker/setup.tcl $(wildcard constraints/*.sdc)
WALKER_ENV = $(KIT_ENV) DESIGN=jloc_walker RESULTS=$(WALKER) SDC_FILE=$(WALKER_SDC)

$(WALKER)/2_floorplan.odb: $(WALKER)/synth.v $(WALKER_COMMON) flow/walker/floorplan.tcl flow/walker/pdn.tcl flow/walker/scan.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/floorplan.tcl,$(WALKER)/2_floorplan.log)

$(WALKER)/3_1_gplace.odb: $(WALKER)/2_floorplan.odb $(WALKER_COMMON) flow/walker/place.tcl flow/walker/scan.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/place.tcl,$(WALKER)/3_1_gplace.log)

$(WALKER)/3_place.odb: $(WALKER)/3_1_gplace.odb $(WALKER_COMMON) flow/walker/legalize.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/legalize.tcl,$(WALKER)/3_place.log)

$(WALKER)/4_cts.odb: $(WALKER)/3_place.odb $(WALKER_COMMON) flow/walker/clock.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/clock.tcl,$(WALKER)/4_cts.log)

$(WALKER)/5_route.odb: $(WALKER)/4_cts.odb $(WALKER_COMMON) flow/walker/route.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/route.tcl,$(WALKER)/5_route.log)

$(WALKER)/6_eco.odb: $(WALKER)/5_route.odb $(WALKER_COMMON) flow/walker/eco.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/eco.tcl,$(WALKER)/6_eco.log)

$(WALKER)/jloc_walker.def: $(WALKER)/6_eco.odb $(WALKER_COMMON) flow/walker/final.tcl
	$(WALKER_ENV) $(call run_pnr,flow/walker/final.tcl,$(WALKER)/7_final.log)

# GDS merge of the final DEF with the cells' layouts. The macros of the kit
# have no layout and stay empty. The technology file is a run-time copy that
# names the LEF files by absolute path, since a copy elsewhere would resolve
# them from the DEF's folder.
KIT_GDS = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(WALKER)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(WALKER)/jloc_walker.gds: $(WALKER)/jloc_walker.def $(WALKER)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_walker \
	  -rd in_def=$(WALKER)/jloc_walker.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(WALKER)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(WALKER)/7_gds.log 2>&1 || { tail -20 $(WALKER)/7_gds.log; exit 1; }

# one timing view per corner, each in a session of its own
$(WALKER)/jloc_walker_%.lib: $(WALKER)/6_eco.odb $(WALKER_COMMON) flow/walker/views.tcl
	$(WALKER_ENV) VIEW_CORNER=$* CORNERS=$* $(call run_pnr,flow/walker/views.tcl,$(WALKER)/8_views_$*.log)

# equivalence of the netlist after global placement with the RTL
$(WALKER)/equiv.ok: $(WALKER)/3_1_gplace.odb
	LIB_FILES="$(LIBS_SLOW)" EQUIV_CLOCKS="core_clk ring_clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	EQUIV_HINTS=$(WALKER)/hints \
	$(call run_equiv,$(WALKER)/reference.v,$(WALKER)/3_1_gplace.v,jloc_walker,$(WALKER)/equiv,$(WALKER)/equiv.log)
	touch $@

.PHONY: walker-synth walker-floorplan walker-gplace walker-place walker-cts walker-route walker-eco walker-gds walker-views ci-walker
walker-synth: $(WALKER)/synth.v
walker-floorplan: $(WALKER)/2_floorplan.odb
walker-gplace: $(WALKER)/3_1_gplace.odb
walker-place: $(WALKER)/3_place.odb
walker-cts: $(WALKER)/4_cts.odb
walker-route: $(WALKER)/5_route.odb
walker-eco: $(WALKER)/6_eco.odb
walker-gds: $(WALKER)/jloc_walker.gds
walker-views: $(WALKER)/jloc_walker_slow.lib $(WALKER)/jloc_walker_fast.lib

# CI: the walker through global placement, whose checks stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, then equivalence of its netlist with the RTL
ci-walker: $(WALKER)/equiv.ok
