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
# The flops are aimed at the middle of their window, 325 ps (specification,
# Clocks and modes, Insertion budget), and not at the ISP's 320 ps, which
# their mean keeps within 10 ps: the routed tree of run sp03 spread over
# 38.5 ps, and at a mean of 316 ps its earliest flops and its earliest bank
# fell below their windows.
export CLOCK_FLOP_INSERTION = clk_pix 325
# The spare flops are kept once the tree builder has hung them on its leaves.
export POST_CTS_TCL = $(SPARE_FLOW_DIR)/cts_balance.tcl
# Leaves take at most 40 flops. Left to itself the builder hung up to 64 on a
# leaf in run sp06's first layout (235 leaves, 44.9 ps of slew at a register),
# and the tree came out 7.6 ps past its target with no delay at the root,
# where earlier layouts' leaves drove 25 to 40 flops.
export CTS_ARGS += -sink_clustering_size 40

# DETAILED ROUTE
# After the trim, a leaf whose flops lie more than this ahead of the domain's
# mean is slowed, so that the routed spread stays within about 25 ps of the
# flops' 40 ps window (specification, Clocks and modes, Insertion budget).
export CLOCK_LEAF_EARLY = 12
# The hold pass with the flow's don't-use list
export POST_DETAIL_ROUTE_TCL = $(SPARE_FLOW_DIR)/route_finish.tcl
# A routed path under this setup slack, over every mode and corner, takes the
# low threshold flavor in its logic cells ahead of the hold pass: the walker's
# table read into its queue routed 3.4 ps short in run sp05's first try.
export SETUP_FLAVOR_MARGIN = 10
