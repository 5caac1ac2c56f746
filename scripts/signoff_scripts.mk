# ------------------------------------------------------------------------------
# signoff_scripts.mk : the project's own sign-off scripts
# ------------------------------------------------------------------------------
# Included by the top-level Makefile, and usable alone with make -f. Each
# check prints one PASS or FAIL line, which it also writes to
# $(OWN_DIR)/CHECK.txt, and fails on a missing input.

OWN_MAKEFILE     := $(lastword $(MAKEFILE_LIST))
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP          ?= wiarton_logo
FLOW_VARIANT ?= base
FLOW_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
PLATFORM     ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO        ?= RM_IHPSG13_1P_512x64_c2_bm_bist
OWN_DIR      ?= build/own
OWN_THREADS  ?= 4

FLOW_LOGS = $(subst /results/,/logs/,$(FLOW_RESULTS))
VERDICT   = python3 scripts/own_verdict.py --dir $(OWN_DIR)
stage_of  = $(basename $(notdir $(1)))
latest    = $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,$(1))))

SLOW_LIBS   = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/$(MACRO).v

.PHONY: own-signoff scan-sim xprop-sim

include tools/own_checks.mk

# ==============================================================================
# All checks
# ==============================================================================

OWN_CHECKS = scan-sim xprop-sim

# Every check runs even after one fails, so that all figures are current.
own-signoff:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed=1; \
	done; \
	echo "== own checks"; \
	cat $(foreach check,$(OWN_CHECKS),$(OWN_DIR)/$(check).txt); \
	exit $$failed

# ==============================================================================
# Scan shift simulation
# ==============================================================================

# The latest stitched layout; before routing, the placed one
SCAN_ODB    ?= $(call latest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
SCAN_REPORT ?= $(FLOW_LOGS)/3_1_place_gp_skip_io.log
SCAN_DIR     = $(OWN_DIR)/scan

scan-sim:
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/netlist.v $(SCAN_DIR)/sim.log $(SCAN_DIR)/sim.status
	@test -n "$(SCAN_ODB)" || { $(VERDICT) scan-sim --fail "no placed or later layout in $(FLOW_RESULTS)"; exit 1; }
	@$(call own_layout,scripts/write_netlist.tcl,ODB_FILE=$(SCAN_ODB) NETLIST_FILE=$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/netlist.log) \
	  || { $(VERDICT) scan-sim --fail "no netlist from $(SCAN_ODB) (see $(SCAN_DIR)/netlist.log)"; exit 1; }
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(firstword $(SLOW_LIBS)); \
	  write_verilog -noattr $(SCAN_DIR)/cells.v" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { $(VERDICT) scan-sim --fail "no cell models from the kit's Liberty (see $(SCAN_DIR)/cells.log)"; exit 1; }
	@python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_DIR)/netlist.v --config flow/config.mk \
	  --pairs setup/scan_pairs.txt --out $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.log 2>&1 \
	  || { $(VERDICT) scan-sim --fail "$$(tail -1 $(SCAN_DIR)/chains.log)"; exit 1; }
	@$(call own_simulate,scan_shift_tb,+incdir+$(SCAN_DIR) $(SCAN_DIR)/cells.v scripts/scan_clock_gate.v \
	  $(SRAM_MODELS) $(SCAN_DIR)/netlist.v scripts/scan_shift_tb.sv,$(SCAN_DIR)/sim.log)
	@$(VERDICT) scan-sim --log $(SCAN_DIR)/sim.log --status $(SCAN_DIR)/sim.status --marker SCAN \
	  --stage $(call stage_of,$(SCAN_ODB))

# ==============================================================================
# Four-state simulation of the RTL
# ==============================================================================

XPROP_RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_CELL_MODELS  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XPROP_DIR        = $(OWN_DIR)/xprop

xprop-sim:
	@mkdir -p $(XPROP_DIR) && rm -f $(XPROP_DIR)/sim.log $(XPROP_DIR)/sim.status
	@$(call own_simulate_xprop,xprop_tb,$(KIT_CELL_MODELS) $(SRAM_MODELS) $(XPROP_RTL) scripts/xprop_tb.sv,$(XPROP_DIR)/sim.log)
	@$(VERDICT) xprop-sim --log $(XPROP_DIR)/sim.log --status $(XPROP_DIR)/sim.status --marker XPROP --stage RTL

# The including Makefile keeps its own default target.
ifeq ($(firstword $(MAKEFILE_LIST)),$(OWN_MAKEFILE))
.DEFAULT_GOAL := own-signoff
else
.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
endif
