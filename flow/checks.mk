# Own simulation checks of both levels: four-state reset, scan shift and MBIST on netlists.
# Included by the top Makefile after tools/tools.mk.

BUILD_DIR ?= build
CHECKS_DIR ?= $(BUILD_DIR)/checks

# the last netlist that the flow has written for a level, stitched ones only
last_netlist = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,$(2))))
CHECK_WALKER_NETLIST ?= $(call last_netlist,jloc_walker,7_final.v 6_eco.v 5_route.v 4_cts.v 3_place.v 3_1_gplace.v)
CHECK_TOP_NETLIST ?= $(call last_netlist,jloc_top,7_final.v 6_eco.v 5_route.v 4_groute.v 4_cts.v 3_place.v)

CHECK_ENV = BUILD_DIR=$(BUILD_DIR) WALKER_NETLIST=$(CHECK_WALKER_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST)

.PHONY: four-state scan-shift netlist-mbist

four-state:
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/four_state tools/four_state.sh

scan-shift:
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/scan_shift tools/scan_shift.sh

netlist-mbist:
	$(CHECK_ENV) CHECK_WORK=$(CHECKS_DIR)/netlist_mbist tools/netlist_mbist.sh
