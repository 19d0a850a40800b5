# TOOLS
# gatesyn synthesizes, laypnr places and routes (as OpenROAD for the flow
# scripts), poppy simulates and eqcheck proves equivalence.
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 8

# Versions enter the stage sums, so a new tool reruns its stages.
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(PNR_TOOL) -version 2>&1 | tail -1)

# SYNTHESIS
# Runs tools/synth.tcl with the flow's resolved settings, then lists the
# instance paths of PATH_MODULES; the results go to $(SYNTH_DIR).
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SETTINGS=$(SYNTH_DIR)/settings.txt \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILE_LIST=$(RTL_LIST) \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	SYNTH_SETTINGS=$(SYNTH_DIR)/settings.txt \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILE_LIST=$(RTL_LIST) \
	SYNTH_OUT=$(SYNTH_DIR) \
	$(SYNTH_TOOL) tools/module_paths.tcl > $(SYNTH_DIR)/module_paths.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/module_paths.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# ECO TERMS
# A small module of added logic, synthesized on its own with the slow-corner
# cells and the flow's don't-use list; its ports take a fifth of the clk_pix
# period. Arguments: source, top module, netlist.
define run_term_synthesis
	mkdir -p $(dir $(3))
	$(SYNTH_TOOL) --top $(2) \
	  $(foreach lib,$(shell sed -n 's/^SLOW_LIB_FILES: //p' $(SYNTH_DIR)/settings.txt),--lib $(lib)) \
	  $(foreach cell,$(shell sed -n 's/^SYNTH_DONT_USE: //p' $(SYNTH_DIR)/settings.txt),--dont-use '$(cell)') \
	  --period 941 --same-polarity --threads $(TOOL_THREADS) -o $(3) $(1) > $(3:.v=.log) 2>&1 \
	  || { tail -20 $(3:.v=.log); exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(3:.v=.log)
endef

# PLACE AND ROUTE
# Release 1.4's route-stage hold pass takes the router's own options from here:
# no cell moves, and only endpoints under the margin padded. Without the second,
# the router keeps slack in hand on endpoints that already meet the margin, and
# release 1.3's pass added 1,591 buffers where 38 missed it (run lp07).
ROUTE_HOLD_ARGS = -skip_cell_moves -hold_missed_only
ORFS_TOOLS = OPENROAD_EXE=$(PNR_TOOL) ROUTE_HOLD_ARGS='$(ROUTE_HOLD_ARGS)'
PNR_RUN = $(PNR_TOOL) -threads $(TOOL_THREADS) -exit

# EQUIVALENCE
# The last netlist of the flow, after placement, against the RTL. Scan enable
# is held low, and test_so, which the RTL ties low and the stitched netlist
# drives from the chains, is taken off both. eqcheck refuses paths through
# symbolic links and inputs in its own folder, so it runs in the real folder
# of build/ with its inputs one level down.
EQ_DIR ?= $(realpath build)/$(patsubst build/%,%,$(FLOW_DIR))/eqcheck
EQ_NETLIST ?= $(PLACE_DIR)/$(DESIGN).v
EQ_LIBS = $(shell sed -n 's/^SLOW_LIB_FILES: //p' $(SYNTH_DIR)/settings.txt)
EQ_CLOCKS = clk_pix, clk_bond, pclk, scan_clk
eq_comma := ,
eq_space := $(eq_comma:,=) $(eq_comma:,=)

EQUIV_TARGET := eqcheck

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	$(SYNTH_TOOL) ref --top $(DESIGN) --remove-port test_so \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --findings $(EQ_DIR)/reference/findings.txt -o $(EQ_DIR)/reference/$(DESIGN).v \
	  -f $(RTL_LIST) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	perl -0777 -pe 's/(module $(DESIGN) \([^;]*?)\s*,\s*test_so\)/$$1)/; s/(module $(DESIGN) \([^;]*?)\btest_so,\s*/$$1/; \
	  s/\boutput \[15:0\] test_so;/wire [15:0] test_so;/' $(EQ_NETLIST) > $(EQ_DIR)/netlist/$(DESIGN).v
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(DESIGN).v', 'reference/$(DESIGN).v.boxes']"; \
	  echo "  - ['netlist/$(DESIGN).v', 'reference/$(DESIGN).v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "constants: {test_se: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [TAPCELL*]"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml

# CONTROLLER SIMULATION
# Every case of both clock controllers over eight seeds, then the broken
# controllers of tests/cases, each of which must fail a case (one that names a
# clk_pix period only below it). poppy compiles and runs each case at once, in
# under a second. PIX_PERIOD_NS is the clk_pix period: 0.941176 for releases
# 1.0 and 1.1, 0.833333 for the 1,200 MHz grade.
CONTROLLER_SIM_DIR ?= $(CURDIR)/build/clock_controller
CONTROLLER_RTL_DIR ?= $(CURDIR)/rtl
PIX_PERIOD_NS ?= 0.941176

.PHONY: controller-sim
controller-sim: $(CONTROLLER_SOURCES)
	PIX_PERIOD_NS=$(PIX_PERIOD_NS) SIMULATE="$(SIM_TOOL) sim --threads 4" BUILD_DIR=$(CONTROLLER_SIM_DIR) \
	  RTL_DIR=$(CONTROLLER_RTL_DIR) tests/run_clock_controller.sh --self-test

# RELEASE 1.3 MODULES
# The register-gated modules of release 1.3 against release 1.1's RTL, each
# gate taken as the enable that it stands for (make GRADE=lp). The self-test proves a copy
# whose slot line gates open on the next slot's load, and must see it differ.
LP_MODULE_DIR = $(realpath build)/lp/modules
LP_MODULES = pixel_registers transpose_correct

.PHONY: lp-module-equivalence lp-module-equivalence-self-test
lp-module-equivalence: lp-source $(SYNTH_DIR)/settings.txt
	for module in $(LP_MODULES); do \
	  case $$module in transpose_correct) flags="-G READ_WINDOW=3" ;; *) flags="" ;; esac; \
	  echo "$$module:"; \
	  LIB_SETTINGS=$(SYNTH_DIR)/settings.txt tools/module_equivalence.sh $$module $(ECO_SOURCE)/rtl/files.f $(LP_SOURCE)/rtl/files.f \
	    $(LP_MODULE_DIR)/$$module $$flags || exit 1; \
	done

lp-module-equivalence-self-test: lp-source $(SYNTH_DIR)/settings.txt
	rm -rf $(LP_MODULE_DIR)/bad_copy && mkdir -p $(LP_MODULE_DIR)/bad_copy
	cp -r --parents $(LP_SOURCE)/rtl $(LP_MODULE_DIR)/bad_copy/
	patch -p1 -s -d $(LP_MODULE_DIR)/bad_copy < tests/cases/slot_gate_wrong_enable.patch
	sed 's:^$(LP_SOURCE)/:$(LP_MODULE_DIR)/bad_copy/$(LP_SOURCE)/:' $(LP_SOURCE)/rtl/files.f > $(LP_MODULE_DIR)/bad_copy/files.f
	status=0; LIB_SETTINGS=$(SYNTH_DIR)/settings.txt tools/module_equivalence.sh transpose_correct $(ECO_SOURCE)/rtl/files.f $(LP_MODULE_DIR)/bad_copy/files.f \
	  $(LP_MODULE_DIR)/bad_transpose_correct -G READ_WINDOW=3 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the wrong slot gate ended with $$status, not 1 (not equivalent)"; exit 1; fi
