# Reference model checks and protocol models

BUILD ?= $(abspath ../build/model)
PYTHON ?= python3
RUMUR ?= rumur
RUMUR_FLAGS = --quiet --deadlock-detection off --threads 4
VERIFIER_CFLAGS = -std=gnu11 -O2 -mcx16 -pthread
RUN = LIMIT=300 murphi/run_model.sh

.PHONY: all check model fabric pipeline variants
.SECONDARY:

all: check model

check:
	$(PYTHON) jloc_ref.py --self-test
	$(PYTHON) gen_cases.py --check
	$(PYTHON) gen_load_cases.py --check

model: fabric pipeline variants

fabric: $(BUILD)/walker_fabric
	$(RUN) $<

pipeline: $(BUILD)/walker_pipeline $(BUILD)/walker_pipeline_wide
	$(RUN) $(BUILD)/walker_pipeline
	$(RUN) $(BUILD)/walker_pipeline_wide

# each variant must fail, and for the reason given
variants: $(BUILD)/walker_pipeline_no_filled $(BUILD)/walker_pipeline_no_recheck \
          $(BUILD)/walker_fabric_no_quiet $(BUILD)/walker_fabric_no_credit_wait
	$(RUN) $(BUILD)/walker_pipeline_no_filled 'liveness property "every walk finishes" violated'
	$(RUN) $(BUILD)/walker_pipeline_no_recheck 'a parked walk waits on a pending entry|"every walk finishes" violated'
	$(RUN) $(BUILD)/walker_fabric_no_quiet 'response for an entry that is not pending|response from before a core reset accepted'
	$(RUN) $(BUILD)/walker_fabric_no_credit_wait 'credits are conserved|"every miss is served" violated'

# verifiers
$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(VERIFIER_CFLAGS) -o $@ $<

$(BUILD)/walker_fabric.m $(BUILD)/walker_pipeline.m: $(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

# sizes and variants, set by editing the constants of a copy
$(BUILD)/walker_pipeline_wide.m: murphi/walker_pipeline.m | $(BUILD)
	sed -e 's/^  WALKS : 3;/  WALKS : 4;/' -e 's/^  STEPS : 2;/  STEPS : 3;/' \
	    -e 's/^  ENTRIES : 1;/  ENTRIES : 2;/' -e 's/^  LINES : 1;/  LINES : 2;/' \
	    -e 's/^  BUCKETS : 2;/  BUCKETS : 4;/' $< > $@
	test $$(grep -cE '^  (WALKS : 4|STEPS : 3|ENTRIES : 2|LINES : 2|BUCKETS : 4);' $@) -eq 5

$(BUILD)/walker_pipeline_no_filled.m: murphi/walker_pipeline.m | $(BUILD)
	sed 's/^  FILLED_STATE : true;/  FILLED_STATE : false;/' $< > $@
	grep -q '^  FILLED_STATE : false;' $@

$(BUILD)/walker_pipeline_no_recheck.m: murphi/walker_pipeline.m | $(BUILD)
	sed 's/^  W5_RECHECK : true;/  W5_RECHECK : false;/' $< > $@
	grep -q '^  W5_RECHECK : false;' $@

$(BUILD)/walker_fabric_no_quiet.m: murphi/walker_fabric.m | $(BUILD)
	sed 's/^  QUIET_WINDOW : true;/  QUIET_WINDOW : false;/' $< > $@
	grep -q '^  QUIET_WINDOW : false;' $@

$(BUILD)/walker_fabric_no_credit_wait.m: murphi/walker_fabric.m | $(BUILD)
	sed 's/^  CREDIT_WAIT : true;/  CREDIT_WAIT : false;/' $< > $@
	grep -q '^  CREDIT_WAIT : false;' $@
