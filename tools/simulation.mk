# GATE-LEVEL SIMULATION
# poppy runs both checks in four states, with the kit's cell models and their
# specify blocks off, so every flop and macro starts unknown and no timing
# check fires. NETLIST is the last netlist of the flow, and CHAIN_LIST its scan
# chain file. PIX_PERIOD_NS is the clk_pix period that every bench runs at:
# 0.941176 for releases 1.0 and 1.1, 0.833333 for their 1,200 MHz grade.
SIM_TOOL ?= poppy
SIM_THREADS ?= 4
PIX_PERIOD_NS ?= 0.941176
NETLIST ?= $(PLACE_DIR)/$(DESIGN).v
CHAIN_LIST ?= $(dir $(NETLIST))scan_chains.tsv
SIM_DIR = $(CURDIR)/build/simulation
GATE_SIMULATE = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# SCAN SHIFT
# A random pattern through all 16 chains at once, checked at test_so and at every flop.
# Release 1.4 drives the functional inputs apart from scan_clk in shift, and its
# spare scan flops lie in no chain.
SCAN_SHIFT_SWITCHES = $(if $(filter spare,$(GRADE)),ASYNC_INPUTS=1 SPARE_PREFIX=spare_)

.PHONY: scan-shift-sim
scan-shift-sim: $(NETLIST)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/scan_shift $(SCAN_SHIFT_SWITCHES) \
	  tests/run_scan_shift.sh $(NETLIST) $(CHAIN_LIST)

# RESET FROM UNKNOWN
# All three resets from an unknown start, on the netlist and on the RTL
.PHONY: reset-x-sim
reset-x-sim: $(NETLIST)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/reset_x \
	  tests/run_reset_x.sh $(NETLIST)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/reset_x_rtl \
	  tests/run_reset_x.sh --rtl

# POWER-UP
# Release 1.4's RTL from random flop states, 24 seeds: raster_valid low and
# every fast edge at its domain's root from the first clk_pix edge in reset.
POWER_UP_RTL ?= build/spare/source/rtl

.PHONY: power-up-sim
power-up-sim: $(POWER_UP_SOURCES)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/power_up \
	  RANDOM_START="--two-state=random:SEED --two-state-module readout_slice" \
	  tests/run_power_up.sh $(POWER_UP_RTL)

# CONTROLLER ON THE NETLIST
# Edges at every flop's clock pin in func, shift and capture, with one flop moved
# onto the free-running clk_pix branch for the self-test. FLOP_LIST, if given, names
# flops that must be among those checked (the ECO's added cells, for one).
FLOP_LIST ?=

.PHONY: controller-netlist-sim
controller-netlist-sim: $(NETLIST)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/controller_netlist \
	  tests/run_controller_netlist.sh $(NETLIST) $(FLOP_LIST)

.PHONY: controller-netlist-self-test
controller-netlist-self-test: $(NETLIST)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/controller_netlist \
	  tests/run_controller_netlist.sh --self-test $(NETLIST) $(FLOP_LIST)
