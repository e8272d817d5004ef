# Tool commands of the flow. Every other make file reaches the tools through
# the variables here.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
TOOL_THREADS ?= 8

# synthesis of one level; the caller exports DESIGN, FILE_LIST, SDC_FILE,
# LIB_FILES, LEF_FILES, DONT_USE and RESULTS
# $(call run_synth,LOG)
run_synth = THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) --run-record $(dir $(1))synth.run.json tools/synth.tcl > $(1) 2>&1 \
	|| { tail -20 $(1); exit 1; }

# one place and route step; the caller exports the step's variables
# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# equivalence of a netlist with the reference that synthesis wrote
# $(call run_equiv,REFERENCE,NETLIST,TOP,WORK,LOG)
run_equiv = TOOL_THREADS=$(TOOL_THREADS) EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv.sh $(1) $(2) $(3) $(4) > $(5) 2>&1 \
	|| { tail -30 $(5); exit 1; }
