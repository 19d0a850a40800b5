GRADE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)/../config.mk

# FLOORPLAN
# Release 1.0's die and core, so that the grade drops into the same place in
# the top with the same pins and supply points. The core keeps the release's
# 2 um margin.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 318.282 213.532
export CORE_AREA = 2 2 316.282 211.532

# The grade's grid, for its share of the IR limit at the higher power
export PDN_TCL = $(GRADE_FLOW_DIR)/pdn.tcl

# DETAILED ROUTE
# The trim of the clock tree, a clock report that must meet the window, then
# the hold pass on the trimmed tree and the routes of its buffers.
export CLOCK_WINDOW = clk_pix 280 350
export ROUTE_HOLD_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(GRADE_FLOW_DIR)/route_finish.tcl
