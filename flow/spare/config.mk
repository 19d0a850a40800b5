SPARE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_FLOW_DIR)/../lp/config.mk

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SPARE_FLOW_DIR)/floorplan_ties.tcl
# Spare cell clusters on fixed sites once the grid is built, every row within
# reach of one
export POST_PDN_TCL = $(SPARE_FLOW_DIR)/floorplan_spares.tcl
export SPARE_CLUSTERS = 70
export SPARE_REACH = 25

# PLACEMENT
# Repair keeps slews 5% under their limits, since the routed wires come out
# slower than the global routes: a bank write data net read 320.1 ps against
# its 320 ps limit at sign-off in the first layout.
export SLEW_MARGIN = 5
# The spare flops stay out of the scan chains.
export POST_GLOBAL_PLACE_TCL = $(SPARE_FLOW_DIR)/place_stitch.tcl

# CLOCK TREE
# The spare flops are kept once the tree builder has hung them on its leaves.
export POST_CTS_TCL = $(SPARE_FLOW_DIR)/cts_balance.tcl

# DETAILED ROUTE
# The hold pass with the flow's don't-use list
export POST_DETAIL_ROUTE_TCL = $(SPARE_FLOW_DIR)/route_finish.tcl
