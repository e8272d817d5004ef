# Sources of the current release as the bench and sign-off read them: rtl/, macros/ and tests/ as they
# stand, and tb/ with release 1.1's miss-limit runs, which stand in eco/jloc_eco1_tb.patch, applied
# to a copy of it.

SRC = $(BUILD_DIR)/src
SRC_PATCHES = eco/jloc_eco1_tb.patch
SRC_COPIED = rtl tb tests macros
SRC_INPUTS = $(SRC_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/*.rst tests/cases/*/* tests/cases/*.rst tests/load/*/* tests/load/*.rst)

$(SRC)/src.sig: $(SRC_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(call signature,$(filter-out FORCE,$^),$(SRC_COPIED))
$(SRC)/files.f: $(SRC)/src.sig
	rm -rf $(addprefix $(SRC)/,$(SRC_COPIED))
	cp -r $(SRC_COPIED) $(SRC)/
	for patch in $(SRC_PATCHES); do patch -s -p1 -d $(SRC) < $$patch || exit 1; done
	find $(SRC) -name '*.orig' -delete
	cp rtl/files.f $@

.PHONY: src
src: $(SRC)/files.f

# every bench run of the release in both simulators
BENCH_RUNS_MISS_LIMIT = +test=miss_limit;+test=miss_limit_resets
.PHONY: bench miss-limit-negative
bench: $(SRC)/files.f
	BENCH_DIR=$(abspath $(BUILD_DIR)/bench) BENCH_SRC=$(SRC) BENCH_EXTRA_RUNS="$(BENCH_RUNS_MISS_LIMIT)" bash tools/bench.sh

# The miss-limit runs must fail with the limit ignored.
MISS_LIMIT_NEGATIVE = $(BUILD_DIR)/negative/miss_limit
miss-limit-negative: $(SRC)/files.f eco/jloc_eco1_no_limit.patch
	rm -rf $(MISS_LIMIT_NEGATIVE) && mkdir -p $(MISS_LIMIT_NEGATIVE)
	cp -r $(addprefix $(SRC)/,$(SRC_COPIED)) $(MISS_LIMIT_NEGATIVE)/
	patch -s -p1 -d $(MISS_LIMIT_NEGATIVE) < eco/jloc_eco1_no_limit.patch
	if BENCH_DIR=$(abspath $(MISS_LIMIT_NEGATIVE)/bench) BENCH_SRC=$(MISS_LIMIT_NEGATIVE) BENCH_ONLY_RUNS="$(BENCH_RUNS_MISS_LIMIT)" \
	  bash tools/bench.sh > $(MISS_LIMIT_NEGATIVE)/bench.log 2>&1; then \
	  echo "FAIL the miss-limit runs pass with the limit ignored"; exit 1; \
	else \
	  grep -E ' (PASS|FAIL) ' $(MISS_LIMIT_NEGATIVE)/bench.log; \
	  if grep -qE 'miss_limit.* PASS ' $(MISS_LIMIT_NEGATIVE)/bench.log; then echo "FAIL a miss-limit run passes with the limit ignored"; exit 1; fi; \
	  echo "PASS every miss-limit run fails with the limit ignored"; \
	fi
