# ------------------------------------------------------------------------------
# Makefile : wiarton_logo build and checks
# ------------------------------------------------------------------------------
# The synthesis, layout and equivalence command lines live in tools/tools.mk.

TOP          := wiarton_logo
RTL          ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
THREADS      ?= 8
BUILD_DIR    ?= build/flow
REPORT_DIR   := $(BUILD_DIR)/reports
FLOW_DIR     ?= $(abspath $(BUILD_DIR))/orfs
FLOW_VARIANT ?= base

.PHONY: synth floorplan place eqcheck early check-floorplan ci-flow ci ci-function
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/signoff_scripts.mk

# ==============================================================================
# Flow through global and detailed placement
# ==============================================================================

synth: $(SYNTH_NETLIST)
	mkdir -p $(REPORT_DIR)
	awk '/^ *[0-9]+ +[0-9.]+ +sg13g2_/ { cells += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) aside += $$1 } \
	     END { printf "synth_cells %d\nlogic_cells %d\n", cells, cells - aside }' \
	    $(SYNTH_DIR)/cell_usage.txt | tee $(REPORT_DIR)/synth_cells.txt

floorplan: flow-floorplan $(FLOW_RESULTS)/2_floorplan.def
	mkdir -p $(REPORT_DIR)
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FLOW_RESULTS)/2_floorplan.def \
	UTILIZATION_OUT=$(REPORT_DIR)/utilization_floorplan.txt \
	  openroad -exit -no_init scripts/utilization.tcl > $(REPORT_DIR)/utilization_floorplan.log 2>&1 \
	  || { cat $(REPORT_DIR)/utilization_floorplan.log; exit 1; }
	cat $(REPORT_DIR)/utilization_floorplan.txt

place: flow-place flow-place-checks

check-floorplan:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	FLOORPLAN_UTILIZATION=$(REPORT_DIR)/utilization_floorplan.txt \
	$(FLOW_SETTINGS) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(REPORT_DIR)/check_floorplan.log | grep -E "^(PASS|FAIL)|check_floorplan|Error"
	grep -q "check_floorplan: all checks passed" $(REPORT_DIR)/check_floorplan.log

eqcheck: eqcheck-run

# ==============================================================================
# Sign-off on the placed block, constraints only
# ==============================================================================

early:
	signoff run signoff/$(TOP).toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early \
	  2>&1 | tee $(REPORT_DIR)/signoff_early.log | tail -25
	grep -q "SIGNOFF PARTIAL" $(REPORT_DIR)/signoff_early.log

# ==============================================================================
# Continuous integration: the flow through placement and its checks
# ==============================================================================

ci-flow:
	@start=$$(date +%s); \
	for target in synth floorplan place check-floorplan eqcheck early; do \
	  echo "== make $$target"; \
	  $(MAKE) --no-print-directory $$target || exit 1; \
	done; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# ==============================================================================
# Continuous integration: testbench, coverage and mutants, then the flow
# ==============================================================================

ci-function:
	mkdir -p build
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci-function \
	  2>&1 | tee build/ci-function.log | tail -20
	grep -q "SIGNOFF PARTIAL" build/ci-function.log

ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-flow
