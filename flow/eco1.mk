# Release 1.1: the miss-limit change as a functional ECO on the release 1.0 databases.
# The release sources stay as they are. The patches in eco/ are applied to a copy of them,
# which is synthesized, and the walker's routed database takes the changed logic.

ECO1 = $(BUILD_DIR)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/jloc_eco1_rtl.patch $(wildcard eco/jloc_eco1_tb.patch)
ECO1_COPIED = rtl tb tests macros

# patched copy of the sources
$(ECO1)/src.sig: $(ECO1_PATCHES) $(RTL_SOURCES) $(wildcard tb/* tests/cases/*/* tests/cases/*) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(ECO1_PATCHES) $(filter-out FORCE,$(wildcard $(RTL_SOURCES) tb/*.sv tb/*.f tb/*.rst)),$(ECO1_COPIED))
$(ECO1_SRC)/files.f: $(ECO1)/src.sig
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	find $(ECO1_SRC) -name '*.orig' -delete
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' $(ECO1_SRC)/rtl/files.f > $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/files.f

# synthesis of the patched walker, with the release's script and settings
ECO1_WALKER = $(ECO1)/jloc_walker
$(ECO1_WALKER)/synth.sig: $(ECO1_SRC)/files.f constraints/jloc_walker.sdc tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^) $(shell cat $(ECO1_SRC)/files.f 2>/dev/null),$(LIBS_SLOW) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(CELL_LEFS))
$(ECO1_WALKER)/synth.v: $(ECO1_WALKER)/synth.sig
	DESIGN=jloc_walker FILE_LIST=$(ECO1_SRC)/files.f SDC_FILE=constraints/jloc_walker.sdc \
	LIB_FILES="$(LIBS_SLOW)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RESULTS=$(@D) $(call run_synth,$(@D)/synth.log)

.PHONY: eco1-synth
eco1-synth: $(ECO1_WALKER)/synth.v

# the patch: the new netlist's cones that read the new registers, on the routed netlist
ECO1_LIBS = $(call kit_libs,SS)
ECO1_LEFS = $(CELL_LEFS)
$(ECO1_WALKER)/edits.sig: $(ECO1_WALKER)/synth.v $(WALKER)/synth.v $(WALKER)/jloc_walker.v $(WALKER)/scan_chains.txt scripts/eco_patch.py scripts/eco_netlist.py FORCE
	@$(call signature,$(filter-out FORCE,$^),$(ECO1_LIBS) $(ECO1_LEFS))
$(ECO1_WALKER)/edits.tcl: $(ECO1_WALKER)/edits.sig
	python3 scripts/eco_patch.py --routed $(WALKER)/jloc_walker.v --old $(WALKER)/synth.v --new $(ECO1_WALKER)/synth.v \
	  --lef $(ECO1_LEFS) --lib $(ECO1_LIBS) --scan-report $(WALKER)/scan_chains.txt --scan-out $(ECO1_WALKER)/scan_chains.txt \
	  --tcl $@.new --report $(ECO1_WALKER)/edits.json > $(ECO1_WALKER)/edits.log 2>&1 \
	  || { tail -20 $(ECO1_WALKER)/edits.log; exit 1; }
	mv $@.new $@

# the ECO stage on the released database, then its GDS and views as for the release
ECO1_WALKER_ENV = $(KIT_ENV) DESIGN=jloc_walker RESULTS=$(ECO1_WALKER) SDC_FILE=$(WALKER_SDC)
$(ECO1_WALKER)/7_final.sig: $(ECO1_WALKER)/edits.tcl $(WALKER)/7_final.odb flow/walker/eco1.tcl FORCE
	@$(call signature,$(filter-out FORCE,$^) $(WALKER_COMMON),$(ECO1_WALKER_ENV))
$(ECO1_WALKER)/7_final.odb $(ECO1_WALKER)/jloc_walker.def $(ECO1_WALKER)/jloc_walker.v &: $(ECO1_WALKER)/7_final.sig
	$(ECO1_WALKER_ENV) ECO_START=$(WALKER)/7_final.odb ECO_EDITS=$(ECO1_WALKER)/edits.tcl \
	$(call run_pnr,flow/walker/eco1.tcl,$(ECO1_WALKER)/7_eco1.log)

$(ECO1_WALKER)/klayout.lyt: $(WALKER)/klayout.lyt
	cp $< $@
$(ECO1_WALKER)/gds.sig: $(ECO1_WALKER)/jloc_walker.def $(ECO1_WALKER)/klayout.lyt $(KIT_GDS) $(FLOW_HOME)/util/def2stream.py FORCE
	@$(call signature,$(filter-out FORCE,$^),)
$(ECO1_WALKER)/jloc_walker.gds: $(ECO1_WALKER)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_walker \
	  -rd in_def=$(ECO1_WALKER)/jloc_walker.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO1_WALKER)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_WALKER)/7_gds.log 2>&1 || { tail -20 $(ECO1_WALKER)/7_gds.log; exit 1; }

.NOTINTERMEDIATE: $(ECO1_WALKER)/views_%.sig
.PRECIOUS: $(ECO1_WALKER)/views_%.sig
$(ECO1_WALKER)/views_%.sig: $(ECO1_WALKER)/7_final.odb flow/walker/views.tcl FORCE
	@$(call signature,$(filter-out FORCE,$^) $(WALKER_COMMON),$(ECO1_WALKER_ENV) $*)
$(ECO1_WALKER)/jloc_walker_%.lib: $(ECO1_WALKER)/views_%.sig
	$(ECO1_WALKER_ENV) VIEW_CORNER=$* CORNERS=$* $(call run_pnr,flow/walker/views.tcl,$(ECO1_WALKER)/8_views_$*.log)
$(ECO1_WALKER)/jloc_walker.lef: $(ECO1_WALKER)/jloc_walker_slow.lib ;

.PHONY: eco1-walker eco1-walker-gds eco1-walker-views
eco1-walker: $(ECO1_WALKER)/7_final.odb
eco1-walker-gds: $(ECO1_WALKER)/jloc_walker.gds
eco1-walker-views: $(ECO1_WALKER)/jloc_walker_slow.lib $(ECO1_WALKER)/jloc_walker_fast.lib $(ECO1_WALKER)/jloc_walker.lef

# The top's own layout stays as released. Its GDS is merged again with the ECO walker's,
# and sign-off times it with the ECO walker's views.
ECO1_TOP = $(ECO1)/jloc_top
ECO1_TOP_WALKER = $(ECO1_TOP)/walker
ECO1_WALKER_HANDOFF = $(ECO1_WALKER)/jloc_walker.lef $(ECO1_WALKER)/jloc_walker.gds $(ECO1_WALKER)/jloc_walker_slow.lib \
	$(ECO1_WALKER)/jloc_walker_fast.lib $(ECO1_WALKER)/7_final.odb
$(ECO1_TOP_WALKER)/copy.sig: $(ECO1_WALKER_HANDOFF) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^),)
$(ECO1_TOP_WALKER)/7_final.odb: $(ECO1_TOP_WALKER)/copy.sig
	cp $(ECO1_WALKER_HANDOFF) $(@D)/
	cmp -s $(WALKER)/jloc_walker.lef $(@D)/jloc_walker.lef || { echo "the ECO walker's LEF differs from the release's"; diff $(WALKER)/jloc_walker.lef $(@D)/jloc_walker.lef | head; exit 1; }
$(ECO1_TOP_WALKER)/typical.sig: $(ECO1_TOP_WALKER)/7_final.odb flow/walker/views.tcl constraints/jloc_walker_views.sdc FORCE
	@$(call signature,$(filter-out FORCE,$^) $(WALKER_COMMON),)
$(ECO1_TOP_WALKER)/jloc_walker_typical.lib: $(ECO1_TOP_WALKER)/typical.sig
	$(WALKER_ENV) RESULTS=$(@D) LIBS_TYPICAL="$(call kit_libs,TT) $(MACRO_LIBS)" VIEW_CORNER=typical CORNERS=typical \
		$(call run_pnr,flow/walker/views.tcl,$(@D)/views_typical.log)

# The release's final database is written out again against the ECO walker's abstract, and the
# 1.1 sign-off's frozen check compares the result with the release's DEF.
ECO1_TOP_ENV = $(KIT_ENV) DESIGN=jloc_top RESULTS=$(ECO1_TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
	WALKER_LEF=$(ECO1_TOP_WALKER)/jloc_walker.lef WALKER_LIB_SLOW=$(ECO1_TOP_WALKER)/jloc_walker_slow.lib \
	WALKER_LIB_FAST=$(ECO1_TOP_WALKER)/jloc_walker_fast.lib
$(ECO1_TOP)/export.sig: $(TOP)/7_final.odb $(ECO1_TOP_WALKER)/7_final.odb flow/top/eco1_export.tcl FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^) $(TOP_COMMON),$(ECO1_TOP_ENV))
$(ECO1_TOP)/jloc_top.def: $(ECO1_TOP)/export.sig
	$(ECO1_TOP_ENV) ECO_TOP_START=$(TOP)/7_final.odb $(call run_pnr,flow/top/eco1_export.tcl,$(ECO1_TOP)/7_export.log)
$(ECO1_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(ECO1_TOP_WALKER)/jloc_walker.lef),<lef-files>$(lef)</lef-files>)|' $< > $@
$(ECO1_TOP)/gds.sig: $(ECO1_TOP)/jloc_top.def $(ECO1_TOP)/klayout.lyt $(KIT_GDS) $(FLOW_HOME)/util/def2stream.py $(ECO1_TOP_WALKER)/7_final.odb FORCE
	@$(call signature,$(filter-out FORCE,$^) $(ECO1_TOP_WALKER)/jloc_walker.gds,)
$(ECO1_TOP)/jloc_top.gds: $(ECO1_TOP)/gds.sig
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' klayout -zz -rd design_name=jloc_top \
	  -rd in_def=$(ECO1_TOP)/jloc_top.def -rd in_files="$(KIT_GDS) $(ECO1_TOP_WALKER)/jloc_walker.gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO1_TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_TOP)/7_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/7_gds.log; exit 1; }

.PHONY: eco1-top-gds
eco1-top-gds: $(ECO1_TOP)/jloc_top.gds $(ECO1_TOP_WALKER)/jloc_walker_typical.lib

# the bench on the patched sources, every release run and the miss-limit runs
ECO1_RUNS = +test=miss_limit;+test=miss_limit_resets
.PHONY: eco1-bench eco1-bench-negative
eco1-bench: $(ECO1_SRC)/files.f
	BENCH_DIR=$(abspath $(ECO1)/bench) BENCH_SRC=$(ECO1_SRC) BENCH_EXTRA_RUNS="$(ECO1_RUNS)" bash tools/bench.sh

# The miss-limit runs must fail on the patched RTL with the limit ignored.
ECO1_NEGATIVE = $(ECO1)/negative
eco1-bench-negative: $(ECO1_SRC)/files.f eco/jloc_eco1_no_limit.patch
	rm -rf $(ECO1_NEGATIVE) && mkdir -p $(ECO1_NEGATIVE)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(ECO1_NEGATIVE)/
	patch -s -p1 -d $(ECO1_NEGATIVE) < eco/jloc_eco1_no_limit.patch
	if BENCH_DIR=$(abspath $(ECO1_NEGATIVE)/bench) BENCH_SRC=$(ECO1_NEGATIVE) BENCH_ONLY_RUNS="$(ECO1_RUNS)" \
	  bash tools/bench.sh > $(ECO1_NEGATIVE)/bench.log 2>&1; then \
	  echo "FAIL the miss-limit runs pass with the limit ignored"; exit 1; \
	else \
	  grep -E ' (PASS|FAIL) ' $(ECO1_NEGATIVE)/bench.log; \
	  if grep -qE 'miss_limit.* PASS ' $(ECO1_NEGATIVE)/bench.log; then echo "FAIL a miss-limit run passes with the limit ignored"; exit 1; fi; \
	  echo "PASS every miss-limit run fails with the limit ignored"; \
	fi

# stitching report and frozen list of the walker configuration
.PHONY: check-eco1-frozen eco1-frozen-list
check-eco1-frozen: $(ECO1_WALKER)/7_final.odb
	python3 scripts/eco_frozen_except.py --report $(ECO1_WALKER)/edits.json --changed $(ECO1_WALKER)/eco1_changed.txt \
	  --config signoff/jloc_walker_eco1.toml
eco1-frozen-list: $(ECO1_WALKER)/7_final.odb
	python3 scripts/eco_frozen_except.py --report $(ECO1_WALKER)/edits.json --changed $(ECO1_WALKER)/eco1_changed.txt \
	  --config signoff/jloc_walker_eco1.toml --write

# sign-off of both ECO levels, the walker first, since the top's levels check reads its run
.PHONY: signoff-eco1 signoff-walker-eco1 signoff-top-eco1 own-checks-eco1
signoff-walker-eco1: eco1-walker-gds eco1-walker-views check-eco1-frozen
	signoff run signoff/jloc_walker_eco1.toml -j 8 $(SIGNOFF_FLAGS)
signoff-top-eco1: eco1-top-gds
	signoff run signoff/jloc_top_eco1.toml -j 8 $(SIGNOFF_FLAGS)

# own checks on the release 1.1 layouts: the walker's netlist is the ECO's, the top's the release's
ECO1_CHECK_ENV = CHECK_WALKER_NETLIST=$(ECO1_WALKER)/jloc_walker.v CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECKS_DIR=$(ECO1)/checks
ECO1_MEASURE_ENV = MEASURE=$(ECO1)/measure MEASURE_WALKER=$(ECO1_WALKER) MEASURE_TOP=$(ECO1_TOP) \
	MEASURE_WALKER_LEF=$(ECO1_TOP_WALKER)/jloc_walker.lef \
	WALKER_SIGNOFF=$(BUILD_DIR)/signoff/jloc_walker_eco1 TOP_SIGNOFF=$(BUILD_DIR)/signoff/jloc_top_eco1 \
	MEASURE_DESIGN=designs/jloc_top_eco1.json
own-checks-eco1:
	status=0; \
	for target in eco1-bench-negative check-eco1-top-unchanged check-floorplan-walker check-floorplan check-bump-sources; do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	for target in four-state scan-shift netlist-mbist measure; do \
	  $(MAKE) $(ECO1_CHECK_ENV) $(ECO1_MEASURE_ENV) $$target || { echo "own check failed: $$target (release 1.1)"; status=1; }; \
	done; \
	exit $$status

# layout pictures of release 1.1
$(ECO1_WALKER)/jloc_walker.png: $(ECO1_WALKER)/jloc_walker.def flow/walker/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd defname=$< -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd png=$@ -r flow/walker/picture.py > $(ECO1_WALKER)/picture.log 2>&1 || { tail -20 $(ECO1_WALKER)/picture.log; exit 1; }
.PHONY: eco1-pictures
eco1-pictures: $(ECO1_WALKER)/jloc_walker.png $(ECO1_TOP_WALKER)/7_final.odb
	$(MAKE) top-picture TOP_PICTURE_DEF=$(ECO1_TOP)/jloc_top.def TOP_PICTURE_WALKER_LEF=$(ECO1_TOP_WALKER)/jloc_walker.lef \
	  TOP_PICTURE=$(ECO1_TOP)/jloc_top.png

# hand-off views of release 1.1, the current release: the ECO walker, and the release top with
# the ECO walker's GDS. The top's final database and netlist are the release's, copied beside
# the merged GDS. make handoff-1.0 writes release 1.0's views into build/handoff/.
ECO1_HANDOFF_VARS = WALKER=$(ECO1_WALKER) TOP=$(ECO1_TOP) HANDOFF=$(ECO1)/handoff
.PHONY: handoff handoff-eco1 handoff-negative eco1-handoff-inputs
handoff: handoff-eco1
handoff-eco1: eco1-handoff-inputs
	$(MAKE) handoff-read-back $(ECO1_HANDOFF_VARS)
handoff-negative: eco1-handoff-inputs
	$(MAKE) handoff-negative-read-back $(ECO1_HANDOFF_VARS)
eco1-handoff-inputs: eco1-top-gds eco1-walker-gds
	cp $(TOP)/7_final.odb $(TOP)/jloc_top.v $(ECO1_TOP)/

# The 1.1 top's DEF must be the release's, byte for byte; the negative moves one component.
.PHONY: check-eco1-top-unchanged
check-eco1-top-unchanged: $(ECO1_TOP)/jloc_top.def
	@if cmp -s $(TOP)/jloc_top.def $(ECO1_TOP)/jloc_top.def; then echo "PASS  the 1.1 top DEF is the release's"; \
	else echo "FAIL  the 1.1 top DEF differs from the release's"; exit 1; fi
	@mkdir -p $(ECO1)/negative_top
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	  $(ECO1_TOP)/jloc_top.def > $(ECO1)/negative_top/jloc_top.def
	@if cmp -s $(TOP)/jloc_top.def $(ECO1)/negative_top/jloc_top.def; then echo "FAIL  a moved component is not seen"; exit 1; \
	else echo "PASS  a moved component is seen (negative)"; fi
