DESIGN := readout_slice

# RELEASE OR GRADE
# GRADE=1200 points the flow, its checks and its views at the 1,200 MHz grade
# of release 1.1: the patched RTL, the grade's constraints and flow
# configuration, and a build folder of its own. GRADE=lp points them at release 1.3,
# the power recovery of release 1.1, in the same way, and GRADE=spare at release
# 1.4, release 1.3 with spare cells and a revision code.
GRADE ?= release
ifeq ($(GRADE),1200)
RTL_LIST := build/eco/source/rtl/files.f
SDC_DIR := constraints/1200
FLOW_CONFIG := flow/1200/config.mk
GRADE_BUILD ?= build/1200
FLOW_DIR := $(GRADE_BUILD)/flow
GRADE_FLOORPLAN_HOOKS := $(wildcard flow/1200/pdn.tcl)
GRADE_ROUTE_HOOKS := flow/1200/route_finish.tcl
PIX_PERIOD_NS := 0.833333
else ifeq ($(GRADE),lp)
RTL_LIST := build/lp/source/rtl/files.f
SDC_DIR := constraints/lp
FLOW_CONFIG := flow/lp/config.mk
GRADE_BUILD ?= build/lp
FLOW_DIR := $(GRADE_BUILD)/flow
GRADE_PLACE_HOOKS := flow/lp/scan_enable_tree.tcl
GRADE_CTS_HOOKS := flow/lp/clock_tree_setup.tcl flow/lp/clock_tree_balance.tcl
GRADE_ROUTE_HOOKS := flow/lp/route_finish.tcl flow/lp/clock_trim.tcl
CLOCK_GATES := 1
else ifeq ($(GRADE),spare)
RTL_LIST := build/spare/source/rtl/files.f
SDC_DIR := constraints/spare
FLOW_CONFIG := flow/spare/config.mk
GRADE_BUILD ?= build/spare
FLOW_DIR := $(GRADE_BUILD)/flow
GRADE_FLOORPLAN_HOOKS := $(wildcard flow/spare/floorplan_*.tcl)
GRADE_PLACE_HOOKS := flow/lp/scan_enable_tree.tcl $(wildcard flow/spare/place_*.tcl)
GRADE_CTS_HOOKS := flow/lp/clock_tree_setup.tcl flow/lp/clock_tree_balance.tcl $(wildcard flow/spare/cts_*.tcl)
GRADE_ROUTE_HOOKS := flow/spare/route_finish.tcl flow/lp/clock_trim.tcl flow/timing_modes.tcl
CLOCK_GATES := 1
SPARE_CELLS := 1
CONTROLLER_RTL_DIR := $(CURDIR)/build/spare/source/rtl
CONTROLLER_SIM_DIR := $(CURDIR)/build/spare/clock_controller
CONTROLLER_SOURCES := spare-source
POWER_UP_SOURCES := spare-source
else
RTL_LIST := rtl/files.f
SDC_DIR := constraints
FLOW_CONFIG := flow/config.mk
FLOW_DIR := build/flow
endif
FLOW_SDC ?= $(SDC_DIR)/func.sdc

SYNTH_DIR := $(FLOW_DIR)/synth
ORFS_DIR := $(FLOW_DIR)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_DIR)/reports/asap7/$(DESIGN)/base
PLACE_DIR := $(FLOW_DIR)/place
SUMS := $(FLOW_DIR)/sums
NOTES := $(FLOW_DIR)/notes

include tools/tools.mk
include tools/simulation.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# ORFS runs every stage from synthesis on, reading flow/config.mk.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
  NUM_CORES=$(TOOL_THREADS) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  FLOW_SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  MODULE_PATHS=$(CURDIR)/$(SYNTH_DIR)/module_paths.tsv \
  $(ORFS_TOOLS)

SDC_SOURCES = $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.tcl))
MODE_SDCS = $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^[[:space:]]*+/d' $(RTL_LIST))

# STAGE SUMS
# A stage runs again when the sum of its inputs' contents changes, whatever
# their dates. Each sum file is only rewritten when its content changes, so
# its date marks the last change. Later stages take the earlier stage's sum
# or netlist among their inputs.
# The new sum is written to a file of this shell's own, since parallel makes
# can renew the same sum at once.
define update_sum
	@mkdir -p $(SUMS)
	@new=$(1).$$$$.new; { sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

config_section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 == "\# DESIGN" || $$0 == "\# $(1)") } keep' $(sort flow/config.mk $(FLOW_CONFIG))

stage_start = @mkdir -p $(NOTES) && date +%s > $(NOTES)/$(1).start
stage_end = @echo "$(1) $$(( $$(date +%s) - $$(cat $(NOTES)/$(1).start) )) s" | tee -a $(NOTES)/stage_times.txt

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_SETTINGS = SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_DONT_USE PATH_MODULES

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(ORFS) $(addprefix print-,$(SYNTH_SETTINGS)) | grep -E '^[A-Z_]+:' > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(SUMS)/synth.sum: $(SYNTH_DIR)/settings.txt FORCE
	$(call update_sum,$@,$(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) $(SDC_SOURCES) tools/synth.tcl tools/module_paths.tcl tools/inputs.tcl $<,"$(SYNTH_VERSION)")

$(SYNTH_DIR)/$(DESIGN).v: $(SUMS)/synth.sum
	$(call stage_start,synthesis)
	$(run_synthesis)
	$(call stage_end,synthesis)
	cp $(SYNTH_DIR)/figures.txt $(NOTES)/synthesis.txt

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN).v

# FLOORPLAN
# Outline, macros, pins, scan swap, taps and power grid.
FLOORPLAN_SCRIPTS = flow/clock_cells.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/route_layers.tcl

$(SUMS)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call update_sum,$@,$< $(SYNTH_DIR)/module_paths.tsv $(FLOW_SDC) $(SDC_SOURCES) $(FLOORPLAN_SCRIPTS) $(GRADE_FLOORPLAN_HOOKS),\
	  "$(PNR_VERSION)" "$$($(call config_section,FLOORPLAN))")

$(RESULTS)/2_floorplan.odb: $(SUMS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(call stage_start,floorplan)
	$(ORFS) do-1_synth do-floorplan
	$(call stage_end,floorplan)

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement.
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/detail_place_setup.tcl flow/clock_roots.tcl flow/macro_ties.tcl \
  flow/port_buffers.tcl flow/report_place.tcl $(GRADE_PLACE_HOOKS)

$(SUMS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_sum,$@,$(SUMS)/floorplan.sum $(PLACE_SCRIPTS),\
	  "$(PNR_VERSION)" "$$($(call config_section,PLACEMENT))")

$(PLACE_DIR)/$(DESIGN).v: $(SUMS)/place.sum
	$(call stage_start,placement)
	$(ORFS) do-place
	$(call stage_end,placement)
	mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_place.def $(PLACE_DIR)/$(DESIGN).def
	cp $(RESULTS)/scan_chains.tsv $(PLACE_DIR)/scan_chains.tsv
	cp $(REPORTS)/3_place_summary.txt $(REPORTS)/3_place_paths.rpt $(PLACE_DIR)/
	cp $(REPORTS)/3_place_summary.txt $(NOTES)/placement.txt
	cp $(RESULTS)/3_place.v $@

.PHONY: place
place: $(PLACE_DIR)/$(DESIGN).v

# CLOCK TREE
# Tree, macro clock pins and insertion, then setup and hold repair on
# propagated clocks.
CTS_DIR := $(FLOW_DIR)/cts
CTS_SCRIPTS = flow/clock_tree_setup.tcl flow/clock_tree_balance.tcl flow/clock_arrivals.tcl \
  flow/timing_modes.tcl $(GRADE_CTS_HOOKS)

$(SUMS)/cts.sum: $(PLACE_DIR)/$(DESIGN).v FORCE
	$(call update_sum,$@,$(SUMS)/place.sum $(CTS_SCRIPTS) $(FLOW_SDC) $(SDC_SOURCES) $(MODE_SDCS),\
	  "$(PNR_VERSION)" "$$($(call config_section,CLOCK TREE))")

$(RESULTS)/4_cts.odb: $(SUMS)/cts.sum
	$(call stage_start,clock_tree)
	$(ORFS) do-cts
	$(call stage_end,clock_tree)
	mkdir -p $(CTS_DIR)
	grep -E 'FLW-095[2-5]' $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/4_1_cts.log | tee $(CTS_DIR)/insertion.txt

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Routes, then design and timing repair on the routes' parasitics.
GRT_SCRIPTS = flow/global_route_setup.tcl flow/route_layers.tcl flow/timing_modes.tcl

$(SUMS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call update_sum,$@,$(SUMS)/cts.sum $(GRT_SCRIPTS),"$(PNR_VERSION)" "$$($(call config_section,GLOBAL ROUTE))")

$(RESULTS)/5_1_grt.odb: $(SUMS)/grt.sum
	$(call stage_start,global_route)
	$(ORFS) do-5_1_grt
	$(call stage_end,global_route)
	grep -A12 'Final congestion report' $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/5_1_grt.log | tail -13

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
# Routes, trims the clock insertion on the extracted routes, then fills the rows.
ROUTE_SCRIPTS = flow/clock_trim.tcl flow/clock_arrivals.tcl $(GRADE_ROUTE_HOOKS)

$(SUMS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call update_sum,$@,$(SUMS)/grt.sum $(ROUTE_SCRIPTS),"$(PNR_VERSION)" "$$($(call config_section,DETAILED ROUTE))"$(if $(filter spare,$(GRADE)), "$(ROUTE_HOLD_ARGS)"))

$(RESULTS)/5_route.odb: $(SUMS)/route.sum
	$(call stage_start,detailed_route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_end,detailed_route)
	grep -E 'FLW-096[12]' $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/5_2_route.log

.PHONY: route
route: $(RESULTS)/5_route.odb

# FINISHING
# Final netlist, DEF, parasitics and report, then the GDS.
FINAL_DIR := $(FLOW_DIR)/final
FINAL_SCRIPTS = flow/final_setup.tcl

# Release 1.1's ECO layout stands beside release 1.0's. LAYOUT=eco points the
# checks, views and picture below at it.
LAYOUT ?= release
RELEASE_RESULTS := $(RESULTS)
RELEASE_FINAL_DIR := $(FINAL_DIR)
ECO_RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/eco
ECO_FINAL_DIR := build/eco/final
ifeq ($(LAYOUT),eco)
RESULTS := $(ECO_RESULTS)
FINAL_DIR := $(ECO_FINAL_DIR)
endif

ifneq ($(LAYOUT),eco)

$(SUMS)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call update_sum,$@,$(SUMS)/route.sum $(FINAL_SCRIPTS),"$(PNR_VERSION)" "$$($(call config_section,FINISHING))")

$(FINAL_DIR)/$(DESIGN).gds: $(SUMS)/final.sum
	$(call stage_start,finishing)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(call stage_end,finishing)
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/$(DESIGN).spef
	cp $(PLACE_DIR)/scan_chains.tsv $(FINAL_DIR)/scan_chains.tsv
	cp $(RESULTS)/6_final.gds $@

.PHONY: final
final: $(FINAL_DIR)/$(DESIGN).gds
endif

# CLOCK INSERTION
# The grade also holds the skew of each functional domain under scan_clk.
ifneq ($(filter 1200 lp spare,$(GRADE)),)
CLOCK_DOMAIN_SKEW := 80
endif
# Insertion and skew of clk_pix and clk_bond in each mode, on the routed layout
# with extracted parasitics. The self-test runs it on the placed layout, which
# has no tree, and must see it fail.
CLOCK_MODES = func shift capture
clock_report = $(if $(CLOCK_GATES),CLOCK_GATES=1) CLOCK_DOMAIN_SKEW=$(CLOCK_DOMAIN_SKEW) CLOCK_SETTINGS=$(FLOW_DIR)/settings.txt CLOCK_DB=$(1) CLOCK_SPEF=$(2) \
  CLOCK_SDC=$(SDC_DIR)/$(3).sdc CLOCK_MODE=$(3) CLOCK_REPORT=$(4) $(PNR_RUN) scripts/clock_report.tcl

.PHONY: clock-report
clock-report: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	failed=0; for mode in $(CLOCK_MODES); do \
	  $(call clock_report,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN).spef,$$mode,$(FINAL_DIR)/clock_$$mode.rpt) \
	    > $(FINAL_DIR)/clock_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|ERROR)' $(FINAL_DIR)/clock_$$mode.log || true; \
	done; \
	cat $(foreach mode,$(CLOCK_MODES),$(FINAL_DIR)/clock_$(mode).rpt) > $(FINAL_DIR)/clock_insertion.rpt; \
	cat $(FINAL_DIR)/clock_insertion.rpt; exit $$failed

.PHONY: clock-report-self-test
clock-report-self-test: $(PLACE_DIR)/$(DESIGN).v $(FLOW_DIR)/settings.txt
	mkdir -p build/clock_report
	if $(call clock_report,$(RESULTS)/3_place.odb,,func,build/clock_report/placed.rpt) \
	  > build/clock_report/placed.log 2>&1; then \
	  echo "clock report passed a layout without a clock tree"; exit 1; \
	fi
	grep -m 5 -E '^FAIL' build/clock_report/placed.log

# WORST PATHS BY CLASS
# Setup at the slow corner and hold at the fast one, in each mode, with the
# endpoint count of each class and its worst path's depth and largest step
.PHONY: path-classes
path-classes: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -f $(FINAL_DIR)/path_classes.tsv
	for mode in $(CLOCK_MODES); do \
	  CLASS_MODE=$$mode CLASS_SDC=$(SDC_DIR)/$$mode.sdc CLASS_DB=$(RESULTS)/6_final.odb CLASS_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    CLASS_SETTINGS=$(FLOW_DIR)/settings.txt CLASS_OUT=$(FINAL_DIR)/path_classes.tsv $(class_gates) \
	    $(PNR_RUN) scripts/path_classes.tcl > $(FINAL_DIR)/path_classes_$$mode.log 2>&1 \
	    || { grep -E '^ERROR' $(FINAL_DIR)/path_classes_$$mode.log; tail -5 $(FINAL_DIR)/path_classes_$$mode.log; exit 1; }; \
	done
	column -t -s "$$(printf '\t')" $(FINAL_DIR)/path_classes.tsv

# With clock gates, the classes of their enables and the bound on their test
# enables: the capture bound of the scan enable pins, 7.82 ns from the scan_clk
# edge (interface, Test protocol). The self-test reads capture with a copy of
# the constraints that lacks the gates' bound, and must fail, since the test
# enables are then timed at the edge relation of scan_clk and the fast clocks.
SE_BOUND_PS := 7823.5
class_gates = $(if $(CLOCK_GATES),CLOCK_GATES=1 CLASS_SE_BOUND=$(SE_BOUND_PS) CLASS_TEST_MODES_BY_CASE=1)$(class_reset_hold)

# Release 1.4 keeps the resets' hold check into the domains on scan_clk in
# both test modes. The self-test then also reads shift with a copy of the
# constraints that cuts it, and must fail.
class_reset_hold = $(if $(filter spare,$(GRADE)), CLASS_HOLD_CLASSES="test-mode resets into scan_clk")

.PHONY: path-classes-self-test
path-classes-self-test: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -rf build/path_classes && mkdir -p build/path_classes
	python3 tests/cases/gate_bound_dropped.py $(SDC_DIR) build/path_classes/sdc
	if CLASS_MODE=capture CLASS_SDC=build/path_classes/sdc/capture.sdc CLASS_DB=$(RESULTS)/6_final.odb \
	  CLASS_SPEF=$(FINAL_DIR)/$(DESIGN).spef CLASS_SETTINGS=$(FLOW_DIR)/settings.txt \
	  CLASS_OUT=build/path_classes/path_classes.tsv $(class_gates) \
	  $(PNR_RUN) scripts/path_classes.tcl > build/path_classes/capture.log 2>&1; then \
	  echo "path classes passed gate test enables without their bound"; exit 1; \
	fi
	grep -E '^ERROR: capture, .*slack -[0-9.]+ ps from test_se' build/path_classes/capture.log | head -3
ifeq ($(GRADE),spare)
	python3 tests/cases/reset_hold_cut.py $(SDC_DIR) build/path_classes/reset_cut
	if CLASS_MODE=shift CLASS_SDC=build/path_classes/reset_cut/shift.sdc CLASS_DB=$(RESULTS)/6_final.odb \
	  CLASS_SPEF=$(FINAL_DIR)/$(DESIGN).spef CLASS_SETTINGS=$(FLOW_DIR)/settings.txt \
	  CLASS_OUT=build/path_classes/reset_cut.tsv $(class_gates) \
	  $(PNR_RUN) scripts/path_classes.tcl > build/path_classes/reset_cut.log 2>&1; then \
	  echo "path classes passed the resets with their hold check cut"; exit 1; \
	fi
	grep -E '^ERROR: shift, test-mode resets into scan_clk: no hold path' build/path_classes/reset_cut.log
endif

# CLOCK PAIRS
# For each mode, the endpoints timed between each launch and capture clock, by
# set_max_delay or by the clock relation, on the placed layout that repair
# starts from, with every timed endpoint listed beside it. A pair of two
# clocks under the clock relation is printed as a crossing without a bound.
.PHONY: clock-pairs
clock-pairs: $(PLACE_DIR)/$(DESIGN).v $(FLOW_DIR)/settings.txt
	for mode in $(CLOCK_MODES); do \
	  PAIRS_MODE=$$mode PAIRS_SDC=$(SDC_DIR)/$$mode.sdc PAIRS_DB=$(RESULTS)/3_place.odb PAIRS_SETTINGS=$(FLOW_DIR)/settings.txt \
	    PAIRS_OUT=$(PLACE_DIR)/clock_pairs_$$mode.tsv $(PNR_RUN) scripts/clock_pairs.tcl > $(PLACE_DIR)/clock_pairs_$$mode.log 2>&1 \
	    || { tail -5 $(PLACE_DIR)/clock_pairs_$$mode.log; exit 1; }; \
	  grep -E "^$$mode: " $(PLACE_DIR)/clock_pairs_$$mode.log; \
	  column -t -s "$$(printf '\t')" $(PLACE_DIR)/clock_pairs_$$mode.tsv; \
	done

# HOLD PASS BUFFERS
# The buffers that the route stage's hold pass added, by endpoint group, with
# their area, power (from a sign-off power run, where POWER_RUN has one) and
# each group's hold slack in every mode before and after the pass. The
# self-test gives the final database as its own start and must fail.
hold_buffers_run = HOLD_DATABASE=$(RESULTS)/6_final.odb HOLD_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
  HOLD_SETTINGS=$(FLOW_DIR)/settings.txt HOLD_CONSTRAINTS=$(SDC_DIR) $(PNR_RUN) scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-self-test
hold-buffers: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	HOLD_BEFORE_DATABASE=$(RESULTS)/5_1_grt.odb HOLD_TRIM_SPEF=$(RESULTS)/5_2_route_trim.spef \
	  HOLD_MARGIN=$$(sed -n 's/^export ROUTE_HOLD_MARGIN = //p' $(FLOW_CONFIG) flow/lp/config.mk | head -1) \
	  HOLD_LOG=$(ORFS_DIR)/logs/asap7/$(DESIGN)/base/5_2_route.log \
	  $(if $(wildcard $(POWER_RUN)/power/instances.tsv),HOLD_POWER=$(POWER_RUN)/power/instances.tsv) \
	  HOLD_TABLE=$(FINAL_DIR)/hold_buffers.tsv $(hold_buffers_run) > $(FINAL_DIR)/hold_buffers.log 2>&1 \
	  || { grep -E '^ERROR' $(FINAL_DIR)/hold_buffers.log; tail -5 $(FINAL_DIR)/hold_buffers.log; exit 1; }
	grep -E '^hold_buffers' $(FINAL_DIR)/hold_buffers.log
	column -t -s "$$(printf '\t')" $(FINAL_DIR)/hold_buffers.tsv

hold-buffers-self-test: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -rf build/hold_buffers && mkdir -p build/hold_buffers
	status=0; HOLD_BEFORE_DATABASE=$(RESULTS)/6_final.odb HOLD_TABLE=build/hold_buffers/self_test.tsv \
	  $(hold_buffers_run) > build/hold_buffers/self_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "hold buffer report ended with $$status on one database given twice, not 1"; exit 1; fi
	grep -E '^ERROR: no hold-pass buffer' build/hold_buffers/self_test.log
	python3 tests/cases/hold_log_extra_round.py $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/5_2_route.log \
	  build/hold_buffers/extra_round.log
	status=0; HOLD_BEFORE_DATABASE=$(RESULTS)/5_1_grt.odb HOLD_TRIM_SPEF=$(RESULTS)/5_2_route_trim.spef \
	  HOLD_LOG=build/hold_buffers/extra_round.log HOLD_TABLE=build/hold_buffers/extra_round.tsv \
	  $(hold_buffers_run) > build/hold_buffers/extra_round_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "hold buffer report ended with $$status on a log with a round too many, not 1"; exit 1; fi
	grep -E 'the log counts' build/hold_buffers/extra_round_test.log

# REVISION TIES
# Release 1.4's floorplan hook on its synthesized database with the spare tie
# of revision bit 3 removed, as synthesis leaves it without its keep
# attributes, must stop with FLW-0933.
.PHONY: revision-ties-self-test
revision-ties-self-test: $(RESULTS)/2_floorplan.odb
	mkdir -p $(FLOW_DIR)/revision_ties
	status=0; TIES_DB=$(RESULTS)/1_synth.odb MODULE_PATHS=$(CURDIR)/$(SYNTH_DIR)/module_paths.tsv \
	  CLOCK_MODULES="clock_controller test_clock_select" \
	  $(PNR_RUN) tests/cases/revision_tie_removed.tcl > $(FLOW_DIR)/revision_ties/self_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "revision tie hook ended with $$status on a database without a spare tie, not 1"; exit 1; fi
	grep -E 'FLW-0933' $(FLOW_DIR)/revision_ties/self_test.log

# The flops that the ECO added, alone
.PHONY: clock-report-added
clock-report-added: $(FLOW_DIR)/settings.txt
	for mode in func capture; do \
	  CLOCK_LISTED=$(ECO_LAYOUT_DIR)/new_cells.tsv \
	    $(call clock_report,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL_DIR)/$(DESIGN).spef,$$mode,$(ECO_FINAL_DIR)/clock_added_$$mode.rpt) \
	    > $(ECO_FINAL_DIR)/clock_added_$$mode.log 2>&1 || { grep -E '^(FAIL|ERROR)' $(ECO_FINAL_DIR)/clock_added_$$mode.log; exit 1; }; \
	  grep -E 'clk_pix' $(ECO_FINAL_DIR)/clock_added_$$mode.rpt; \
	done

# SLVT SHARE AND UTILIZATION
# On the routed layout; the self-test swaps its cells to SLVT and must fail.
.PHONY: check-layout
check-layout: $(FINAL_DIR)/$(DESIGN).gds
	LAYOUT_DB=$(RESULTS)/6_final.odb $(PNR_RUN) scripts/check_layout.tcl 2>&1 | tee $(FINAL_DIR)/check_layout.log

.PHONY: check-layout-self-test
check-layout-self-test: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p build/check_layout
	if LAYOUT_SELF_TEST=1 LAYOUT_DB=$(RESULTS)/6_final.odb $(PNR_RUN) scripts/check_layout.tcl \
	  > build/check_layout/self_test.log 2>&1; then \
	  echo "layout check passed a layout of SLVT cells"; exit 1; \
	fi
	grep -E '^FAIL' build/check_layout/self_test.log

# SPARE CELLS
# On the routed layout: each cluster's cells, ties, clock and reach. The
# self-test takes a copy with one spare input open and must see it fail.
.PHONY: spare-cells
spare-cells: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	SPARE_DB=$(RESULTS)/6_final.odb SPARE_SDC=$(RESULTS)/6_final.sdc \
	  SPARE_SETTINGS=$(FLOW_DIR)/settings.txt SPARE_CHAINS=$(FINAL_DIR)/scan_chains.tsv \
	  $(PNR_RUN) scripts/spare_cells.tcl 2>&1 | tee $(FINAL_DIR)/spare_cells.log

.PHONY: spare-cells-self-test
spare-cells-self-test: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	mkdir -p build/spare_cells
	SPARE_START_DB=$(RESULTS)/6_final.odb SPARE_BROKEN_DB=build/spare_cells/input_open.odb \
	  $(PNR_RUN) tests/cases/spare_input_open.tcl > build/spare_cells/input_open.log 2>&1 \
	  || { tail -5 build/spare_cells/input_open.log; exit 1; }
	grep '^self-test' build/spare_cells/input_open.log
	if SPARE_DB=build/spare_cells/input_open.odb SPARE_SDC=$(RESULTS)/6_final.sdc \
	  SPARE_SETTINGS=$(FLOW_DIR)/settings.txt SPARE_CHAINS=$(FINAL_DIR)/scan_chains.tsv \
	  $(PNR_RUN) scripts/spare_cells.tcl > build/spare_cells/self_test.log 2>&1; then \
	  echo "spare cell check passed a spare input left open"; exit 1; \
	fi
	grep -E '^FAIL: input spare_.* is open' build/spare_cells/self_test.log

# SPARE CELL SELF-TESTS
# Copies of the layout with one spare flop of clk_pix broken by
# tests/cases/spare_clusters.tcl: stitched into a scan chain on the placed
# layout, and on the routed one clocked from its own tie or from the clk_pix
# root ahead of the tree. The floorplan check, the clock report and the netlist
# controller simulation must each fail on their copy. A layout without spares
# gets seven clusters first.
SPARE_TEST_DIR ?= build/spare_checks
spare_case = SPARE_CASE=$(1) SPARE_START_DB=$(2) SPARE_DB=$(SPARE_TEST_DIR)/$(1).odb $(3) \
  $(PNR_RUN) tests/cases/spare_clusters.tcl > $(SPARE_TEST_DIR)/$(1).log 2>&1 || { tail -5 $(SPARE_TEST_DIR)/$(1).log; exit 1; }

.PHONY: spare-checks-self-test
spare-checks-self-test: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -rf $(SPARE_TEST_DIR) && mkdir -p $(SPARE_TEST_DIR)
	$(call spare_case,chained,$(RESULTS)/3_place.odb)
	$(call spare_case,unclocked,$(RESULTS)/6_final.odb,SPARE_NETLIST=$(SPARE_TEST_DIR)/unclocked.v)
	$(call spare_case,early,$(RESULTS)/6_final.odb)
	grep -h '^case' $(SPARE_TEST_DIR)/chained.log $(SPARE_TEST_DIR)/unclocked.log $(SPARE_TEST_DIR)/early.log
	if $(if $(CLOCK_GATES),CLOCK_GATES=1) CHECK_OUTLINE="$(CHECK_OUTLINE)" CHECK_DB=$(SPARE_TEST_DIR)/chained.odb \
	  CHECK_SDC=$(RESULTS)/3_place.sdc CHECK_SETTINGS=$(FLOW_DIR)/settings.txt CHECK_SYNTH_FIGURES=$(SYNTH_DIR)/figures.txt \
	  CHECK_MODULE_PATHS=$(SYNTH_DIR)/module_paths.tsv \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(SPARE_TEST_DIR)/floorplan.log 2>&1; then \
	  echo "floorplan check passed a spare flop in a scan chain"; exit 1; \
	fi
	grep -E '^FAIL: spare flop .* is in chain' $(SPARE_TEST_DIR)/floorplan.log
	for case in unclocked early; do \
	  if $(call clock_report,$(SPARE_TEST_DIR)/$$case.odb,$(FINAL_DIR)/$(DESIGN).spef,func,$(SPARE_TEST_DIR)/clock_$$case.rpt) \
	    > $(SPARE_TEST_DIR)/clock_$$case.log 2>&1; then \
	    echo "clock report passed the $$case spare flop"; exit 1; \
	  fi; \
	done
	grep -E '^FAIL: func: spare flop .* has no clock' $(SPARE_TEST_DIR)/clock_unclocked.log
	grep -E '^FAIL: func: clk_pix at spare flop .* outside' $(SPARE_TEST_DIR)/clock_early.log
	if PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/spare_unclocked \
	  tests/run_controller_netlist.sh $(SPARE_TEST_DIR)/unclocked.v > $(SPARE_TEST_DIR)/controller.log 2>&1; then \
	  echo "netlist controller simulation passed an unclocked spare flop"; exit 1; \
	fi
	grep -E '^spare flop .* is reached from no clock root' $(SPARE_TEST_DIR)/controller.log

# SUPPLY STRAPS
# The top lands its bumps on the M8 and M9 straps, so every layout keeps each
# of them on the center line of release 1.0's. Widths are reported but may
# differ. The self-test moves one M9 VDD strap by 1 um and must see it fail.
STRAP_REFERENCE := build/flow/final/$(DESIGN).def

.PHONY: check-straps
check-straps: $(FINAL_DIR)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/check_straps.py $(STRAP_REFERENCE) $(FINAL_DIR)/$(DESIGN).def 2>&1 | tee $(FINAL_DIR)/check_straps.log

.PHONY: check-straps-self-test
check-straps-self-test: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p build/check_straps
	cp $(FINAL_DIR)/$(DESIGN).def build/check_straps/moved.def
	$(PYTHON_EXE) tests/cases/strap_move.py build/check_straps/moved.def
	status=0; $(PYTHON_EXE) scripts/check_straps.py $(STRAP_REFERENCE) build/check_straps/moved.def \
	  > build/check_straps/self_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "strap check ended with $$status on a moved strap, not 1"; exit 1; fi
	grep -E '^FAIL: M9 VDD' build/check_straps/self_test.log

# LAYOUT PICTURE
# Placed cells and macros of the routed layout, without fill and taps
PYTHON_EXE ?= python3

.PHONY: picture
picture: $(FINAL_DIR)/$(DESIGN).gds
ifneq ($(filter lp spare,$(GRADE)),)
	GATES_DB=$(RESULTS)/6_final.odb GATES_OUT=$(FINAL_DIR)/clock_gates.tsv $(PNR_RUN) scripts/gate_cells.tcl
endif
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).png \
	  $(if $(filter eco,$(LAYOUT)),$(ECO_LAYOUT_DIR)/added_cells.tsv)$(if $(filter lp spare,$(GRADE)),$(FINAL_DIR)/clock_gates.tsv)

# HAND-OFF VIEWS
# GDS, netlist and parasitics as the flow wrote them, with their sums, and the
# views that are committed under views/: the abstract, a timing model for each
# mode and corner, the resolved SDC of each mode, the clock insertion report
# and the scan chains.
# Each committed view names VIEWS_RUN in its header and nothing else that
# changes between builds, so a rebuild of the same layout equals the committed
# copy. Set it to the run whose views are committed.
VIEWS_RUN := route07
ECO_VIEWS_RUN := eco04
VIEWS_DIR := build/views
GRADE_VIEWS_RUN := grade04
ifeq ($(LAYOUT),eco)
VIEWS_RUN := $(ECO_VIEWS_RUN)
VIEWS_DIR := build/eco/views
endif
ifeq ($(GRADE),1200)
VIEWS_RUN := $(GRADE_VIEWS_RUN)
VIEWS_DIR := build/1200/views
endif
LP_VIEWS_RUN := lp07
ifeq ($(GRADE),lp)
VIEWS_RUN := $(LP_VIEWS_RUN)
VIEWS_DIR := build/lp/views
endif
SPARE_VIEWS_RUN := sp06
ifeq ($(GRADE),spare)
VIEWS_RUN := $(SPARE_VIEWS_RUN)
VIEWS_DIR := build/spare/views
endif
VIEW_MODES = func shift capture
VIEW_CORNERS = ss SLOW tt TYPICAL ff FAST
VIEW_CLOCK_PORTS = clk_pix clk_bond pclk scan_clk
view_header = Generated by make $(1) from run $(VIEWS_RUN). Do not edit.
view_libs = $$(sed -n 's/^$(1)_LIB_FILES: //p' $(FLOW_DIR)/settings.txt)
view_run = VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
  VIEW_HEADER="$(call view_header,views)" VIEW_CLOCK_PORTS="$(VIEW_CLOCK_PORTS)" \
  $(if $(filter lp spare,$(GRADE)),VIEW_TEST_MODES_BY_CASE=1) $(if $(filter spare,$(GRADE)),VIEW_SHIFT_PORTS_UNCLOCKED=1) \
  $(PNR_RUN) scripts/write_views.tcl

.PHONY: views
views: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	cp $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(VIEWS_DIR)/
	cd $(VIEWS_DIR) && sha256sum $(DESIGN).gds $(DESIGN).v $(DESIGN).spef > SHA256SUMS

# Clock report, made again when it is older than the layout. A target that it
# misses fails clock-report itself, not the views.
	if [ ! $(FINAL_DIR)/clock_insertion.rpt -nt $(FINAL_DIR)/$(DESIGN).gds ]; then \
	  $(MAKE) --no-print-directory clock-report > $(VIEWS_DIR)/logs/clock_report.log 2>&1 \
	    || grep -E '^(FAIL|ERROR)' $(VIEWS_DIR)/logs/clock_report.log || true; \
	fi
	test -s $(FINAL_DIR)/clock_insertion.rpt -a $(FINAL_DIR)/clock_insertion.rpt -nt $(FINAL_DIR)/$(DESIGN).gds \
	  || { echo "no clock report of this layout"; exit 1; }
	{ echo "# $(call view_header,clock-report)"; cat $(FINAL_DIR)/clock_insertion.rpt; } > $(VIEWS_DIR)/clock_insertion.rpt
	{ echo "# $(call view_header,views)"; cat $(FINAL_DIR)/scan_chains.tsv; } > $(VIEWS_DIR)/scan_chains.tsv

	VIEW_KIND=lef VIEW_OUT=$(VIEWS_DIR)/$(DESIGN).lef VIEW_SDC=$(FLOW_SDC) VIEW_LIBS="$(call view_libs,SLOW)" \
	  $(view_run) > $(VIEWS_DIR)/logs/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }

# Timing models, one mode and corner a session
	set -- $(VIEW_CORNERS); while [ $$# -gt 0 ]; do \
	  for mode in $(VIEW_MODES); do \
	    name=$(DESIGN)_$${mode}_$$1; start=$$(date +%s); \
	    VIEW_KIND=liberty VIEW_MODE=$$mode VIEW_OUT=$(VIEWS_DIR)/$$name.lib VIEW_LIBRARY=$$name VIEW_CELL=$(DESIGN) \
	      VIEW_SDC=$(SDC_DIR)/$$mode.sdc VIEW_LIBS="$$(sed -n "s/^$$2_LIB_FILES: //p" $(FLOW_DIR)/settings.txt)" \
	      $(view_run) > $(VIEWS_DIR)/logs/$$name.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$$name.log; exit 1; }; \
	    echo "$$name $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/times.txt; \
	  done; \
	  shift 2; \
	done

# The arc check must fail on the func model read as a shift model.
	status=0; VIEW_KIND=check VIEW_MODE=shift VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_func_ss.lib \
	  $(view_run) > $(VIEWS_DIR)/logs/arc_check_self_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "arc check self-test ended with $$status, not 1"; exit 1; fi
	grep -E '^FAIL: arcs' $(VIEWS_DIR)/logs/arc_check_self_test.log

	for mode in $(VIEW_MODES); do \
	  VIEW_KIND=sdc VIEW_OUT=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc VIEW_SDC=$(SDC_DIR)/$$mode.sdc \
	    VIEW_CORNERS="ss {$(call view_libs,SLOW)} tt {$(call view_libs,TYPICAL)} ff {$(call view_libs,FAST)}" \
	    $(view_run) > $(VIEWS_DIR)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS_DIR)

# FLOW SETTINGS
# As ORFS resolves them, for the scripts that run outside its stages
FLOW_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_KEEPOUT MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER SCAN_CHAINS SCAN_UNSCANNED_MODULES SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES PLATFORM_DIR FILL_CELLS DONT_USE_CELLS
export_settings = eval "$$(sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' $(FLOW_DIR)/settings.txt)"

$(FLOW_DIR)/settings.txt: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) | grep -E '^[A-Z_]+:' > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# FLOORPLAN AND SCAN CHECK
# Release 1.0's placed layout, or the ECO's routed one
CHECK_STAGE = $(PLACE_DIR)/$(DESIGN).v
CHECK_DB_FILE = $(RESULTS)/3_place
ifeq ($(LAYOUT),eco)
CHECK_STAGE = $(FINAL_DIR)/$(DESIGN).gds
CHECK_DB_FILE = $(RESULTS)/6_final
endif

# The grade holds release 1.0's die and core in place of a starting utilization.
ifneq ($(filter 1200 lp spare,$(GRADE)),)
CHECK_OUTLINE := die 0 0 318.282 213.532 core 2.052 2.160 316.278 211.410
endif

.PHONY: check-floorplan
check-floorplan: $(CHECK_STAGE) $(FLOW_DIR)/settings.txt
	$(if $(CLOCK_GATES),CLOCK_GATES=1) CHECK_OUTLINE="$(CHECK_OUTLINE)" \
	CHECK_DB=$(CHECK_DB_FILE).odb \
	CHECK_SDC=$(CHECK_DB_FILE).sdc \
	CHECK_SETTINGS=$(FLOW_DIR)/settings.txt \
	CHECK_SYNTH_FIGURES=$(SYNTH_DIR)/figures.txt \
	CHECK_MODULE_PATHS=$(SYNTH_DIR)/module_paths.tsv \
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(dir $(CHECK_DB_FILE))check_floorplan.log

# The clock source check must fail on a flop hooked to the free-running branch.
.PHONY: check-floorplan-self-test
check-floorplan-self-test: $(PLACE_DIR)/$(DESIGN).v $(FLOW_DIR)/settings.txt
	mkdir -p build/check_floorplan
	if $(if $(CLOCK_GATES),CLOCK_GATES=1) CHECK_SELF_TEST=free_running CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(RESULTS)/3_place.sdc \
	  CHECK_SETTINGS=$(FLOW_DIR)/settings.txt CHECK_SYNTH_FIGURES=$(SYNTH_DIR)/figures.txt \
	  CHECK_MODULE_PATHS=$(SYNTH_DIR)/module_paths.tsv \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/check_floorplan/self_test.log 2>&1; then \
	  echo "floorplan check passed a flop on the free-running clock"; exit 1; \
	fi
	grep -E '^self-test|^FAIL: clock of' build/check_floorplan/self_test.log

# GLOBAL ROUTE ESTIMATE
.PHONY: congestion
congestion: $(PLACE_DIR)/$(DESIGN).v $(FLOW_DIR)/settings.txt
	$(export_settings); RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	  $(PNR_RUN) flow/congestion.tcl > $(PLACE_DIR)/congestion.log 2>&1
	grep -A12 'Final congestion report' $(PLACE_DIR)/congestion.log
	grep -E 'GRT-9011' $(PLACE_DIR)/congestion.log

.PHONY: flow
flow: place check-floorplan $(EQUIV_TARGET)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR) build/eco build/1200 build/lp build/spare

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff
# Jobs of one whole sign-off, which runs alone: release 1.4's release run
# took 32.6 minutes at 14 jobs on this 15-core machine, its sign-off in make
# signoff 54.5 minutes at 8 (run record sp02). The flows keep their own
# thread count, so the layouts do not change with it.
SIGNOFF_JOBS ?= 14
FUNCTION_SOURCES =
ifeq ($(GRADE),1200)
SIGNOFF_CONFIG = signoff/$(DESIGN)_1200.toml
SIGNOFF_OUT = build/signoff/1200
FUNCTION_SOURCES = eco-source
endif
ifeq ($(GRADE),lp)
SIGNOFF_CONFIG = signoff/$(DESIGN)_lp.toml
SIGNOFF_OUT = build/signoff/lp
FUNCTION_SOURCES = lp-source
endif
ifeq ($(GRADE),spare)
SIGNOFF_CONFIG = signoff/$(DESIGN)_spare.toml
SIGNOFF_OUT = build/signoff/spare
FUNCTION_SOURCES = spare-source
endif

# Lock, design, bench, mutants and coverage: what needs only the sources
.PHONY: check-function
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
check-function: $(FUNCTION_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout, in every mode and corner
.PHONY: check-early
check-early: $(PLACE_DIR)/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN).def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early

# IR TRIAL
# Release 1.1's layout, whose grid is release 1.0's, at the grade's power
.PHONY: grade-ir-trial
grade-ir-trial:
	$(MAKE) --no-print-directory eco
	signoff run signoff/$(DESIGN)_1200.toml --only power,ir -D final=$(ECO_FINAL_DIR) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/1200/ir_trial

# POWER BY PART
# Sign-off's power run split into macros, clock network, flops and logic, with
# the macros' clock edges in cycles where they are not enabled. With
# CELLS_DYNAMIC_MAX set (mW), the cells' dynamic power must stay within it.
POWER_RUN ?= $(SIGNOFF_OUT)

.PHONY: power-parts
power-parts:
	python3 scripts/power_parts.py $(POWER_RUN) $(FINAL_DIR)/$(DESIGN).def \
	  $(if $(CELLS_DYNAMIC_MAX),--cells-max $(CELLS_DYNAMIC_MAX))

# Every check on a fresh build to GDS of every release: release 1.0's layout
# first, which the others' frozen and strap checks read, then release 1.4,
# release 1.0, the ECO on release 1.0's routed database, the grade and release
# 1.3. The sign-off command and the project's own scripts all run, and the
# target fails if any one failed.
.PHONY: signoff
signoff:
	$(MAKE) clean-flow
	$(MAKE) final
	failed=0; \
	$(MAKE) GRADE=spare final || { echo "release 1.4 final failed"; exit 1; }; \
	for check in clock-report views; do \
	  $(MAKE) GRADE=spare $$check || { echo "release 1.4 $$check failed"; failed=1; }; \
	done; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in $(SPARE_CHECKS); do \
	  $(MAKE) GRADE=spare $$check NETLIST=$(SPARE_FINAL_DIR)/$(DESIGN).v || { echo "release 1.4 $$check failed"; failed=1; }; \
	done; \
	$(MAKE) GRADE=spare power-parts POWER_RUN=build/signoff/$(DESIGN)_spare CELLS_DYNAMIC_MAX=$(SPARE_CELLS_DYNAMIC_MAX) \
	  || { echo "release 1.4 power-parts failed"; failed=1; }; \
	for check in hold-buffers hold-buffers-self-test clock-pairs; do \
	  $(MAKE) GRADE=spare $$check POWER_RUN=build/signoff/$(DESIGN)_spare || { echo "release 1.4 $$check failed"; failed=1; }; \
	done; \
	$(MAKE) GRADE=spare $(EQUIV_TARGET) EQ_NETLIST=$(SPARE_FINAL_DIR)/$(DESIGN).v || { echo "release 1.4 equivalence failed"; failed=1; }; \
	$(MAKE) GRADE=spare spare-trial || { echo "release 1.4 metal-only trial failed"; failed=1; }; \
	for check in clock-report views; do \
	  $(MAKE) $$check || { echo "$$check failed"; failed=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in clock-report-self-test check-layout check-layout-self-test check-floorplan \
	  check-floorplan-self-test path-classes controller-sim controller-netlist-sim controller-netlist-self-test \
	  scan-shift-sim reset-x-sim picture; do \
	  $(MAKE) $$check NETLIST=$(FINAL_DIR)/$(DESIGN).v || { echo "$$check failed"; failed=1; }; \
	done; \
	$(MAKE) eco || { echo "eco failed"; exit 1; }; \
	for check in clock-report views; do \
	  $(MAKE) LAYOUT=eco $$check || { echo "eco $$check failed"; failed=1; }; \
	done; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in check-layout check-floorplan path-classes picture; do \
	  $(MAKE) LAYOUT=eco $$check || { echo "eco $$check failed"; failed=1; }; \
	done; \
	for check in controller-netlist-sim scan-shift-sim reset-x-sim; do \
	  $(MAKE) $$check NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v FLOP_LIST=$(ECO_LAYOUT_DIR)/new_cells.tsv \
	    || { echo "eco $$check failed"; failed=1; }; \
	done; \
	$(MAKE) eco-equivalence || { echo "eco-equivalence failed"; failed=1; }; \
	$(MAKE) GRADE=1200 final || { echo "grade final failed"; exit 1; }; \
	for check in clock-report views; do \
	  $(MAKE) GRADE=1200 $$check || { echo "grade $$check failed"; failed=1; }; \
	done; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in clock-report-self-test check-layout check-layout-self-test check-floorplan \
	  check-floorplan-self-test path-classes controller-sim controller-netlist-sim controller-netlist-self-test \
	  scan-shift-sim reset-x-sim picture; do \
	  $(MAKE) GRADE=1200 $$check NETLIST=$(GRADE_FINAL_DIR)/$(DESIGN).v || { echo "grade $$check failed"; failed=1; }; \
	done; \
	$(MAKE) GRADE=1200 $(EQUIV_TARGET) EQ_NETLIST=$(GRADE_FINAL_DIR)/$(DESIGN).v || { echo "grade equivalence failed"; failed=1; }; \
	$(MAKE) GRADE=1200 check-straps || { echo "grade check-straps failed"; failed=1; }; \
	$(MAKE) GRADE=lp final || { echo "release 1.3 final failed"; exit 1; }; \
	for check in clock-report views; do \
	  $(MAKE) GRADE=lp $$check || { echo "release 1.3 $$check failed"; failed=1; }; \
	done; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in clock-report-self-test check-layout check-layout-self-test check-floorplan \
	  check-floorplan-self-test path-classes controller-sim controller-netlist-sim controller-netlist-self-test \
	  scan-shift-sim reset-x-sim picture check-straps check-straps-self-test lp-gate-check path-classes-self-test; do \
	  $(MAKE) GRADE=lp $$check NETLIST=$(LP_FINAL_DIR)/$(DESIGN).v || { echo "release 1.3 $$check failed"; failed=1; }; \
	done; \
	$(MAKE) GRADE=lp power-parts POWER_RUN=build/signoff/$(DESIGN)_lp CELLS_DYNAMIC_MAX=$(LP_CELLS_DYNAMIC_MAX) \
	  || { echo "release 1.3 power-parts failed"; failed=1; }; \
	for check in hold-buffers hold-buffers-self-test clock-pairs; do \
	  $(MAKE) GRADE=lp $$check POWER_RUN=build/signoff/$(DESIGN)_lp || { echo "release 1.3 $$check failed"; failed=1; }; \
	done; \
	$(MAKE) GRADE=lp $(EQUIV_TARGET) EQ_NETLIST=$(LP_FINAL_DIR)/$(DESIGN).v || { echo "release 1.3 equivalence failed"; failed=1; }; \
	exit $$failed

# RELEASE 1.2 GRADE
# The grade's routed layout and configuration, for the release targets above
GRADE_FINAL_DIR := build/1200/flow/final
GRADE_CONFIG := signoff/$(DESIGN)_1200.toml

# RELEASE 1.3
# Its routed layout and configuration, and the limit on the cells' dynamic
# power, 10% below release 1.1's 20.05 mW by the same split (run lp01)
LP_FINAL_DIR := build/lp/flow/final
LP_CONFIG := signoff/$(DESIGN)_lp.toml
LP_CELLS_DYNAMIC_MAX := 18.04

# RELEASE 1.4
# Its routed layout, configuration and own checks, and the limit on the cells'
# dynamic power, release 1.3's 12.65 mW (run lp08) plus 2%, and 0.70 mW for
# the 558 registers that the mends of its function add, at release 1.1's
# 1.26 uW a flop
SPARE_FINAL_DIR := build/spare/flow/final
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_CELLS_DYNAMIC_MAX := 13.60
SPARE_CHECKS = clock-report-self-test check-layout check-layout-self-test check-floorplan check-floorplan-self-test \
  path-classes path-classes-self-test controller-sim controller-netlist-sim controller-netlist-self-test \
  scan-shift-sim reset-x-sim picture check-straps check-straps-self-test spare-gate-check revision-ties-self-test spare-cells spare-cells-self-test \
  spare-checks-self-test power-up-sim reset-paths reset-paths-self-test
ifeq ($(GRADE),spare)
export SPARE_CELLS := 1
endif

# RELEASE 1.1 ECO
# The corrected-pixel count, made on release 1.0's routed layout. Release 1.0's
# sources stay as they are: the patches of eco/ are applied to a copy under
# build/eco/source, which the ECO's design description names.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_SUMS := $(ECO_DIR)/sums
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_ORIGINALS = $(sort $(wildcard rtl/* model/* tb/*))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

$(ECO_SUMS)/source.sum: FORCE
	@mkdir -p $(ECO_SUMS)
	$(call update_sum,$@,$(wildcard $(ECO_PATCHES)) $(ECO_ORIGINALS),"$$(patch --version | head -1)")

$(ECO_SOURCE)/applied: $(ECO_SUMS)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for file in $(wildcard $(ECO_PATCHES)); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; \
	done
	sed -i 's:^rtl/:$(ECO_SOURCE)/rtl/:' $(ECO_SOURCE)/rtl/files.f
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# The grade synthesizes the same patched copy.
ifeq ($(GRADE),1200)
$(SUMS)/synth.sum: $(ECO_SOURCE)/applied
endif

# RELEASE 1.3 SOURCES
# Release 1.1's patched copy with the power patch set on top, in a copy of its own
LP_SOURCE := build/lp/source
LP_SUMS := build/lp/sums
LP_PATCHES := lp/rtl.patch

$(LP_SUMS)/source.sum: $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(LP_SUMS)
	$(call update_sum,$@,$(ECO_SUMS)/source.sum $(LP_PATCHES),"$$(patch --version | head -1)")

$(LP_SOURCE)/applied: $(LP_SUMS)/source.sum
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(LP_SOURCE)/
	for file in $(LP_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LP_SOURCE) < $$file || exit 1; \
	done
	sed -i 's:^$(ECO_SOURCE)/rtl/:$(LP_SOURCE)/rtl/:' $(LP_SOURCE)/rtl/files.f
	touch $@

.PHONY: lp-source
lp-source: $(LP_SOURCE)/applied

ifeq ($(GRADE),lp)
$(SUMS)/synth.sum: $(LP_SOURCE)/applied
endif

# RELEASE 1.4 SOURCES
# Release 1.3's patched copy with the revision code on top, in a copy of its own
SPARE_SOURCE := build/spare/source
SPARE_SUMS := build/spare/sums
SPARE_PATCHES := spare/rtl.patch spare/clock_start.patch spare/fifo_reset.patch spare/frame_start.patch spare/walker_seek.patch spare/walker_rewound.patch spare/walker_scan.patch spare/walker_runs.patch spare/tb.patch spare/model.patch

$(SPARE_SUMS)/source.sum: $(LP_SOURCE)/applied FORCE
	@mkdir -p $(SPARE_SUMS)
	$(call update_sum,$@,$(LP_SUMS)/source.sum $(SPARE_PATCHES),"$$(patch --version | head -1)")

$(SPARE_SOURCE)/applied: $(SPARE_SUMS)/source.sum
	rm -rf $(SPARE_SOURCE) && mkdir -p $(SPARE_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(SPARE_SOURCE)/
	for file in $(SPARE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SPARE_SOURCE) < $$file || exit 1; \
	done
	sed -i 's:^$(LP_SOURCE)/rtl/:$(SPARE_SOURCE)/rtl/:' $(SPARE_SOURCE)/rtl/files.f
	touch $@

.PHONY: spare-source
spare-source: $(SPARE_SOURCE)/applied

ifeq ($(GRADE),spare)
$(SUMS)/synth.sum: $(SPARE_SOURCE)/applied
endif

# REGISTER GATES
# The locked bench on release 1.3's copy, with checkers bound into each gated
# register group that compare it with release 1.1's loads. The copy is taken as
# it stands, without lp-source, so that a test patch applied to it stays in place.
.PHONY: lp-gate-check
lp-gate-check:
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/register_gates \
	  tests/run_register_gates.sh $(LP_SOURCE)

# Release 1.4's copy alike
.PHONY: spare-gate-check
spare-gate-check:
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(GATE_SIMULATE)" BUILD_DIR=$(SIM_DIR)/register_gates \
	  tests/run_register_gates.sh $(SPARE_SOURCE)

# HOLD CELLS BY GROUP
# A report of the routed layout's hold buffers by the register, macro or port
# that they serve, with their area, the route stage's share and, from the
# power table of the sign-off run in POWER_RUN, their power, and of the
# buffers behind the bond, APB and raster_ready inputs; any release with
# GRADE, against release 1.3 with GRADE=lp.
.PHONY: hold-cells
hold-cells: $(FINAL_DIR)/$(DESIGN).gds
	HOLD_CELLS_DB=$(RESULTS)/6_final.odb HOLD_CELLS_BEFORE_DB=$(RESULTS)/5_1_grt.odb \
	  $(if $(wildcard $(POWER_RUN)/power/instances.tsv),HOLD_CELLS_POWER=$(POWER_RUN)/power/instances.tsv) \
	  $(PNR_RUN) scripts/hold_cells.tcl > $(FINAL_DIR)/hold_cells.log 2>&1 \
	  || { grep -E '^ERROR' $(FINAL_DIR)/hold_cells.log; tail -5 $(FINAL_DIR)/hold_cells.log; exit 1; }
	grep -E '^(hold cells|inputs|  )' $(FINAL_DIR)/hold_cells.log | tee $(FINAL_DIR)/hold_cells.txt

# HOLD PASS REPLAY
# Release 1.3's route stage hold pass run again from the state before it, on
# its extraction: as released, without the derates, with the clock or the
# data derates alone, with the route stage options of release 1.4, and with
# those and the flow's don't-use list, as release 1.4's pass runs. Each
# case counts the endpoints under the margin in every scene before the pass
# and the buffers that it adds (design review, M2). GRADE=lp only; the
# variant's folder is rebuilt each time and nothing of release 1.3 changes.
REPLAY_RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/replay
REPLAY_LOGS := $(ORFS_DIR)/logs/asap7/$(DESIGN)/replay
REPLAY_CASES := released no_derates clock_derates data_derates missed_only dont_use

.PHONY: hold-replay
hold-replay: $(FINAL_DIR)/$(DESIGN).gds
	test "$(GRADE)" = lp || { echo "hold-replay replays release 1.3's pass: run it with GRADE=lp"; exit 1; }
	rm -rf $(REPLAY_RESULTS) $(REPLAY_LOGS) $(ORFS_DIR)/reports/asap7/$(DESIGN)/replay
	mkdir -p $(REPLAY_RESULTS)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(REPLAY_RESULTS)/
	$(ORFS) FLOW_VARIANT=replay REPLAY_FLOW_DIR=$(CURDIR)/flow \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/scripts/hold_replay_state.tcl do-5_2_route > $(FLOW_DIR)/hold_replay_state.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/hold_replay_state.log; exit 1; }
	grep -E 'FLW-0906' $(REPLAY_LOGS)/5_2_route.log
	for case in $(REPLAY_CASES); do \
	  $(ORFS) FLOW_VARIANT=replay REPLAY_FLOW_DIR=$(CURDIR)/flow REPLAY_CASE=$$case \
	    REPLAY_HOLD_ARGS='$(ROUTE_HOLD_ARGS)' RUN_SCRIPT=$(CURDIR)/scripts/hold_replay.tcl \
	    RUN_LOG_NAME_STEM=replay_$$case run > /dev/null 2>&1 || { tail -20 $(REPLAY_LOGS)/replay_$$case.log; exit 1; }; \
	done
	grep -hE 'FLW-090[789]' $(addprefix $(REPLAY_LOGS)/replay_,$(addsuffix .log,$(REPLAY_CASES))) | tee $(FLOW_DIR)/hold_replay.txt

# METAL-ONLY TRIAL
# A copy of release 1.4's routed database, changed by metal alone and not
# released: revision bit 1 moves to the other tie of its pair, and the spare
# flop, NOR2, inverters and AOI22 of the cluster on pclk nearest the APB
# registers give IRQ_ENABLE bit 0, one pclk cycle late, at read data bit 8 of
# address 0x004. Only the touched nets are routed again, then the flow's final
# report and GDS run as a variant. Sign-off's frozen check with base_layers
# against release 1.4, its routing check, slack and electrical checks in every
# mode, and the project's clock report (the insertion window) judge it. Run
# with GRADE=spare; make signoff runs it after release 1.4's own checks.
TRIAL_DIR := build/spare_trial
TRIAL_RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/trial

.PHONY: spare-trial
spare-trial: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/settings.txt
	rm -rf $(TRIAL_DIR) $(TRIAL_RESULTS) && mkdir -p $(TRIAL_DIR)/final $(TRIAL_RESULTS)
	cp $(RESULTS)/5_route.sdc $(TRIAL_RESULTS)/5_route.sdc
	TRIAL_START_DB=$(RESULTS)/6_final.odb TRIAL_SETTINGS=$(FLOW_DIR)/settings.txt \
	TRIAL_DB=$(TRIAL_RESULTS)/6_1_fill.odb TRIAL_CHANGES=$(TRIAL_DIR)/changes.tsv \
	  $(PNR_RUN) spare/metal_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	grep -E 'ECO-00(4[58]|5[02])' $(TRIAL_DIR)/trial.log
	$(ORFS) FLOW_VARIANT=trial do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=trial do-gds
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_DIR)/final/$(DESIGN).def
	cp $(TRIAL_RESULTS)/6_final.v $(TRIAL_DIR)/final/$(DESIGN).v
	cp $(TRIAL_RESULTS)/6_final.spef $(TRIAL_DIR)/final/$(DESIGN).spef
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_DIR)/final/$(DESIGN).gds
	failed=0; for mode in $(CLOCK_MODES); do \
	  $(call clock_report,$(TRIAL_RESULTS)/6_final.odb,$(TRIAL_DIR)/final/$(DESIGN).spef,$$mode,$(TRIAL_DIR)/clock_$$mode.rpt) \
	    > $(TRIAL_DIR)/clock_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|ERROR)' $(TRIAL_DIR)/clock_$$mode.log || true; \
	done; \
	signoff run signoff/$(DESIGN)_spare_trial.toml --only frozen,routing,slack,electrical -j $(SIGNOFF_JOBS) \
	  --out build/signoff/spare_trial || failed=1; \
	exit $$failed

# The whole patched RTL, synthesized with release 1.0's script. Sign-off's
# equivalence check compares the ECO's netlist with it, and the ECO takes the
# new registers' logic from it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SOURCE)/rtl/files.f SUMS=$(ECO_SUMS)

.PHONY: eco-synth
eco-synth: eco-source
	$(ECO_MAKE) synth

# TERMS
# The terms that release 1.1 adds to release 1.0's read data, access error and
# ID, synthesized on their own.
ECO_TERMS_DIR := $(ECO_DIR)/terms

$(ECO_SUMS)/terms.sum: $(SYNTH_DIR)/settings.txt FORCE
	@mkdir -p $(ECO_SUMS)
	$(call update_sum,$@,eco/corrected_count_terms.sv $<,"$(SYNTH_VERSION)")

$(ECO_TERMS_DIR)/corrected_count_terms.v: $(ECO_SUMS)/terms.sum
	$(call run_term_synthesis,eco/corrected_count_terms.sv,corrected_count_terms,$@)

# JOIN
# The new registers' cones from the patched synthesis and the terms, as tables
# of cells, pins and the pins of release 1.0 that the terms take over.
ECO_JOIN_DIR := $(ECO_DIR)/join
ECO_LEFS = $$(sed -n 's/^SC_LEF: //p' $(SYNTH_DIR)/settings.txt) $$(sed -n 's/^ADDITIONAL_LEFS: //p' $(SYNTH_DIR)/settings.txt)

$(ECO_SUMS)/join.sum: $(ECO_TERMS_DIR)/corrected_count_terms.v FORCE
	$(call update_sum,$@,$(ECO_SYNTH_DIR)/$(DESIGN).v $< eco/corrected_count_terms.tsv eco/join.py \
	  $(RELEASE_FINAL_DIR)/$(DESIGN).v,"$$(python3 --version)")

$(ECO_JOIN_DIR)/cells.tsv: $(ECO_SUMS)/join.sum
	mkdir -p $(ECO_JOIN_DIR)
	python3 eco/join.py --patched $(ECO_SYNTH_DIR)/$(DESIGN).v --routed $(RELEASE_FINAL_DIR)/$(DESIGN).v \
	  --terms $(ECO_TERMS_DIR)/corrected_count_terms.v --term-joins eco/corrected_count_terms.tsv \
	  --lef $(ECO_LEFS) --out $(ECO_JOIN_DIR)/ | tee $(ECO_JOIN_DIR)/join.log

# JOIN AND PLACEMENT
# On release 1.0's routed database: the join, then placement of the new cells
# in free sites, their clocks, scan enables and chains. A database is saved
# after each step.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

$(ECO_SUMS)/place.sum: $(ECO_JOIN_DIR)/cells.tsv FORCE
	$(call update_sum,$@,$(ECO_SUMS)/join.sum $(SUMS)/final.sum eco/join_place.tcl,"$(PNR_VERSION)")

$(ECO_LAYOUT_DIR)/2_place.odb: $(ECO_SUMS)/place.sum
	mkdir -p $(ECO_LAYOUT_DIR)
	$(call stage_start,eco_place)
	ECO_START_DB=$(RELEASE_RESULTS)/6_final.odb ECO_TABLES=$(ECO_JOIN_DIR)/ \
	ECO_START_CHAINS=$(RELEASE_FINAL_DIR)/scan_chains.tsv \
	ECO_JOIN_DB=$(ECO_LAYOUT_DIR)/1_join.odb ECO_PLACE_DB=$(ECO_LAYOUT_DIR)/2_place.odb \
	ECO_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.tsv ECO_NEW_CELLS=$(ECO_LAYOUT_DIR)/new_cells.tsv \
	  $(PNR_RUN) eco/join_place.tcl > $(ECO_LAYOUT_DIR)/join_place.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/join_place.log; exit 1; }
	$(call stage_end,eco_place)
	grep -E 'ECO-00|DPL-9537' $(ECO_LAYOUT_DIR)/join_place.log

# REPAIR AND ROUTE
# Timing repair in every mode and corner on the new cells and touched nets,
# then the touched nets are routed and the rows filled again.
ECO_ROUTE_SCRIPTS = eco/repair_route.tcl flow/route_layers.tcl flow/timing_modes.tcl

$(ECO_SUMS)/route.sum: $(ECO_LAYOUT_DIR)/2_place.odb $(FLOW_DIR)/settings.txt FORCE
	$(call update_sum,$@,$(ECO_SUMS)/place.sum $(ECO_ROUTE_SCRIPTS) $(MODE_SDCS) $(FLOW_SDC) $(SDC_SOURCES) \
	  $(FLOW_DIR)/settings.txt,"$(PNR_VERSION)")

$(ECO_LAYOUT_DIR)/4_route.odb: $(ECO_SUMS)/route.sum
	$(call stage_start,eco_route)
	ECO_PLACE_DB=$(ECO_LAYOUT_DIR)/2_place.odb ECO_SETTINGS=$(FLOW_DIR)/settings.txt \
	ECO_REPAIR_DB=$(ECO_LAYOUT_DIR)/3_repair.odb ECO_ROUTE_DB=$(ECO_LAYOUT_DIR)/4_route.odb \
	ECO_NEW_CELLS=$(ECO_LAYOUT_DIR)/new_cells.tsv ECO_TOUCHED=$(ECO_LAYOUT_DIR)/touched_nets.txt \
	ECO_ADDED=$(ECO_LAYOUT_DIR)/added_cells.tsv \
	  $(PNR_RUN) eco/repair_route.tcl > $(ECO_LAYOUT_DIR)/repair_route.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/repair_route.log; exit 1; }
	$(call stage_end,eco_route)
	grep -E 'ECO-00|DRT-0199' $(ECO_LAYOUT_DIR)/repair_route.log | tail -4

# FINISHING
# The flow's own final report and GDS, as a variant of release 1.0's run
$(ECO_SUMS)/final.sum: $(ECO_LAYOUT_DIR)/4_route.odb FORCE
	$(call update_sum,$@,$(ECO_SUMS)/route.sum $(FINAL_SCRIPTS),"$(PNR_VERSION)" "$$($(call config_section,FINISHING))")

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_SUMS)/final.sum
	$(call stage_start,eco_finishing)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT_DIR)/4_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(RELEASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	$(call stage_end,eco_finishing)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/$(DESIGN).spef
	cp $(ECO_LAYOUT_DIR)/scan_chains.tsv $(ECO_FINAL_DIR)/scan_chains.tsv
	cp $(ECO_RESULTS)/6_final.gds $@

# Release 1.0 to GDS, then the ECO on its routed database
.PHONY: eco
eco:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory $(ECO_FINAL_DIR)/$(DESIGN).gds

# TRIAL
# The join and placement alone, judged by the frozen check, from which the
# ECO's goals on added cells and rerouted nets are set.
.PHONY: eco-trial
eco-trial:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory $(ECO_LAYOUT_DIR)/2_place.odb
	signoff run $(ECO_CONFIG) --only frozen -D layout=$(ECO_LAYOUT_DIR)/2_place.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco_trial
	python3 -c "import json; print(json.load(open('build/signoff/eco_trial/report.json'))['figures'])"

# The ECO's netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: eco-source
	$(ECO_MAKE) $(EQUIV_TARGET) EQ_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v EQ_DIR=$(realpath build)/eco/equivalence

# Lock, design, bench, mutants and coverage of the patched copy
.PHONY: eco-check-function
eco-check-function: eco-source
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco_function

# CONTINUOUS INTEGRATION
# The function checks of releases 1.0, 1.1 and 1.4 run side by side, and so do
# the early checks of release 1.0, the grade and release 1.4 on their placed
# layouts. Release 1.4 takes release 1.3's place there, since its RTL is
# release 1.3's with the revision code; release 1.3 is still placed on its own
# constraints, which release 1.4's copy, and its modules are still proved.
.PHONY: ci ci-function ci-early
ci:
	$(MAKE) eco-source
	$(MAKE) lp-source
	$(MAKE) spare-source
	$(MAKE) -j 3 --output-sync=recurse ci-function SIGNOFF_JOBS=5
	$(MAKE) controller-sim
	$(MAKE) flow
	$(MAKE) scan-shift-sim reset-x-sim
	$(MAKE) GRADE=1200 place
	$(MAKE) GRADE=lp place
	$(MAKE) GRADE=lp lp-module-equivalence lp-module-equivalence-self-test
	$(MAKE) GRADE=spare flow
	$(MAKE) GRADE=spare power-up-sim reset-paths reset-paths-self-test
	$(MAKE) -j 3 --output-sync=recurse ci-early SIGNOFF_JOBS=5

ci-function: check-function eco-check-function spare-check-function

ci-early: check-early grade-early spare-early

.PHONY: lp-check-function lp-early spare-check-function spare-early
lp-check-function:
	$(MAKE) --no-print-directory GRADE=lp check-function

lp-early:
	$(MAKE) --no-print-directory GRADE=lp check-early

spare-check-function:
	$(MAKE) --no-print-directory GRADE=spare check-function

spare-early:
	$(MAKE) --no-print-directory GRADE=spare check-early

.PHONY: grade-early
grade-early:
	$(MAKE) --no-print-directory GRADE=1200 check-early

# RESET PATHS
# Every path on which an asynchronously asserted reset reaches, through logic
# alone, a register or macro pin that it does not reset, on the synthesized
# netlist. The self-test synthesizes a copy whose FIFO takes its write reset
# straight into full again, and must see the bond receiver's drop count fail.
RESET_PATHS_DIR := $(FLOW_DIR)/reset_paths
reset_paths = RESET_NETLIST=$(1)/$(DESIGN).v RESET_SETTINGS=$(1)/settings.txt RESET_MODULE_PATHS=$(1)/module_paths.tsv \
  $(PNR_RUN) scripts/reset_paths.tcl

.PHONY: reset-paths reset-paths-self-test
reset-paths: $(SYNTH_DIR)/$(DESIGN).v
	$(call reset_paths,$(SYNTH_DIR)) | tee $(SYNTH_DIR)/reset_paths.log

reset-paths-self-test: $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(RESET_PATHS_DIR) && mkdir -p $(RESET_PATHS_DIR)/source
	cp -r $(dir $(RTL_LIST)) $(RESET_PATHS_DIR)/source/rtl
	patch -p1 -s -d $(RESET_PATHS_DIR)/source < tests/cases/reset_path_full_direct.patch
	sed -i 's:^$(dir $(RTL_LIST)):$(RESET_PATHS_DIR)/source/rtl/:' $(RESET_PATHS_DIR)/source/rtl/files.f
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_PATHS_DIR)/synth RTL_LIST=$(RESET_PATHS_DIR)/source/rtl/files.f \
	  SUMS=$(RESET_PATHS_DIR)/sums NOTES=$(RESET_PATHS_DIR)/notes
	if $(call reset_paths,$(RESET_PATHS_DIR)/synth) > $(RESET_PATHS_DIR)/check.log 2>&1; then \
	  echo "reset path check passed the FIFO's write reset straight into full"; exit 1; \
	fi
	grep -E '^FAIL: .* reaches u_bond_receiver.pending_dropped/D' $(RESET_PATHS_DIR)/check.log
