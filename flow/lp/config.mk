LP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW_DIR)/../config.mk

# FLOORPLAN
# Release 1.0's die and core, so that release 1.3 drops into the same place in
# the top with the same pins and supply points. The grid is release 1.0's.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 318.282 213.532
export CORE_AREA = 2 2 316.282 211.532

# PLACEMENT
# The scan enable tree also takes the clock gates' test enables.
export PRE_RESIZE_TCL = $(LP_FLOW_DIR)/scan_enable_tree.tcl

# CLOCK TREE
# A macro's clock gate sits on the macro's own branch, so the gate's clock
# pin, not the macro's, is taken off the tree and hung on the branch.
export PRE_CTS_TCL = $(LP_FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL = $(LP_FLOW_DIR)/clock_tree_balance.tcl

# DETAILED ROUTE
# The trim of the clock tree, a clock report that must meet the window, then
# the hold pass on the trimmed tree and the routes of its buffers.
export CLOCK_WINDOW = clk_pix 280 350
export ROUTE_HOLD_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(LP_FLOW_DIR)/route_finish.tcl
