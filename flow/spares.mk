# Spare cells of a level: the check on its final layout, and the check seen to fail without one spare.
# The defaults are the 1.0 GHz walker's. For the top, give its report, DEF and netlist, and add the
# walker's LEF to SPARES_LEFS.

SPARES_REPORT ?= $(G1_WALKER)/spares.rpt
SPARES_DEF ?= $(G1_WALKER)/jloc_walker.def
SPARES_NETLIST ?= $(G1_WALKER)/jloc_walker.v
SPARES_LEFS ?= $(G1_CELL_LEFS)
SPARES_WORK ?= $(BUILD_DIR)/spares
PYTHON ?= python3
check_spares = $(PYTHON) scripts/check_spares.py --report $(SPARES_REPORT) --netlist $(SPARES_NETLIST) \
	$(addprefix --lef ,$(SPARES_LEFS))

.PHONY: check-spares check-spares-negative
check-spares:
	$(check_spares) --def $(SPARES_DEF)

# The negative drops the report's first spare gate from a copy of the DEF, with its net connections,
# and lowers the component count, so that the copy stays readable and only the spare is missing.
check-spares-negative:
	@mkdir -p $(SPARES_WORK)
	@name=$$(awk '!/^#/ && $$2 !~ /^TIE/ { print $$1; exit }' $(SPARES_REPORT)); \
	test -n "$$name" || { echo "FAIL  no spare gate in $(SPARES_REPORT)"; exit 1; }; \
	awk -v name="$$name" ' \
	  /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 - 1, ";"; next } \
	  $$1 == "-" && $$2 == name { skip = 1 } \
	  skip { if ($$NF == ";") skip = 0; next } \
	  { gsub("\\( " name " [^ )]+ \\)", ""); print }' $(SPARES_DEF) > $(SPARES_WORK)/without_spare.def; \
	if grep -q "[( ]$$name " $(SPARES_WORK)/without_spare.def; then echo "FAIL  $$name is still in the copy"; exit 1; fi; \
	if $(check_spares) --def $(SPARES_WORK)/without_spare.def > $(SPARES_WORK)/without_spare.log 2>&1; then \
	  cat $(SPARES_WORK)/without_spare.log; echo "FAIL  the check passes on a DEF without $$name"; exit 1; \
	fi; \
	grep '^FAIL ' $(SPARES_WORK)/without_spare.log; \
	grep -q "^FAIL  $$name .* is missing from the DEF" $(SPARES_WORK)/without_spare.log || \
	  { echo "FAIL  the check fails, but not for the missing $$name"; exit 1; }; \
	echo "PASS  the check fails on a DEF without $$name (negative)"
