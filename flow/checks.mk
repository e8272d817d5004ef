# Own simulation checks of both levels: four-state reset, scan shift and MBIST on netlists.
# Included by the top Makefile after tools/tools.mk.

BUILD_DIR ?= build
CHECKS_DIR ?= $(BUILD_DIR)/checks

# the last netlist that the flow has written for a level, stitched ones only
last_netlist = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,$(2))))
CHECK_WALKER_NETLIST ?= $(call last_netlist,jloc_walker,7_final.v 6_eco.v 5_route.v 4_cts.v 3_place.v 3_1_gplace.v)
CHECK_TOP_NETLIST ?= $(call last_netlist,jloc_top,7_final.v 6_eco.v 5_route.v 4_groute.v 4_cts.v 3_place.v)

# Netlists with low and super-low threshold cells need models of them (flow/measure.mk makes them), and
# sign-off's netlists have no stitching report beside them.
CHECK_CELL_MODELS ?=
CHECK_WALKER_SCAN_REPORT ?=
CHECK_TOP_SCAN_REPORT ?=
check_setting = $(if $(CHECK_$(1)), $(1)="$(CHECK_$(1))")
CHECK_SETTINGS = $(call check_setting,CELL_MODELS)$(call check_setting,WALKER_SCAN_REPORT)$(call check_setting,TOP_SCAN_REPORT)
CHECK_ENV = BUILD_DIR=$(BUILD_DIR) WALKER_NETLIST=$(CHECK_WALKER_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST)$(CHECK_SETTINGS)

.PHONY: four-state scan-shift netlist-mbist

four-state: $(CHECK_CELL_MODELS)
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/four_state tools/four_state.sh

scan-shift: $(CHECK_CELL_MODELS)
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/scan_shift tools/scan_shift.sh

netlist-mbist: $(CHECK_CELL_MODELS)
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/netlist_mbist tools/netlist_mbist.sh
