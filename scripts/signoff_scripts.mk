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
SIGNOFF_OUT  ?= build/signoff/$(TOP)

FLOW_LOGS = $(subst /results/,/logs/,$(FLOW_RESULTS))
VERDICT   = python3 scripts/own_verdict.py --dir $(OWN_DIR)
stage_of  = $(basename $(notdir $(1)))
latest    = $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,$(1))))

SLOW_LIBS   = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
FAST_LIBS   = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/$(MACRO)_fast_1p32V_m55C.lib
TECH_LEF    = $(PLATFORM)/lef/sg13g2_tech.lef
KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/$(MACRO).v

.PHONY: own-signoff scan-sim xprop-sim rc-fit rc-correlation slack-compare

include tools/own_checks.mk

# ==============================================================================
# All checks
# ==============================================================================

OWN_CHECKS = scan-sim xprop-sim rc-fit rc-correlation slack-compare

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

# ==============================================================================
# RC fit and correlation
# ==============================================================================

ROUTED_ODB ?= $(call latest,6_final.odb 5_route.odb)
GRT_ODB    ?= $(FLOW_RESULTS)/5_1_grt.odb
PLACE_ODB  ?= $(FLOW_RESULTS)/3_place.odb
PLACE_CAPS ?= $(FLOW_RESULTS)/3_place_wire_cap.csv
RCX_RULES  ?= $(PLATFORM)/rcx_patterns.rules
RC_TABLE   ?= flow/rc_table.tcl
RC_DIR      = $(OWN_DIR)/rc

# Estimates use the fitted table once there is one, else the platform's.
RC_FILE ?= $(firstword $(wildcard $(RC_TABLE)) $(PLATFORM)/setRC.tcl)

# $(1) check: extracts the routed block unless its extraction is newer
define own_extract
test -n "$(ROUTED_ODB)" || { $(VERDICT) $(1) --fail "no routed block: neither 6_final.odb nor 5_route.odb in $(FLOW_RESULTS)"; exit 1; }; \
mkdir -p $(RC_DIR); \
if [ ! $(RC_DIR)/routed.spef -nt $(ROUTED_ODB) ] || [ ! $(RC_DIR)/routed.def -nt $(ROUTED_ODB) ]; then \
  rm -f $(RC_DIR)/routed.spef $(RC_DIR)/routed.def; \
  $(call own_layout,scripts/rc_extract.tcl,ODB_FILE=$(ROUTED_ODB) TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) \
    DEF_FILE=$(RC_DIR)/routed.def SPEF_FILE=$(RC_DIR)/routed.spef,$(RC_DIR)/extract.log) \
  || { rm -f $(RC_DIR)/routed.spef; $(VERDICT) $(1) --fail "extraction of $(ROUTED_ODB) failed (see $(RC_DIR)/extract.log)"; exit 1; }; \
fi
endef

# $(1) check, $(2) layout, $(3) placement or global_routing, $(4) table name
define own_estimate
rm -f $(RC_DIR)/$(4).csv; \
$(call own_layout,scripts/wire_cap.tcl,LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(2) RC_FILE=$(RC_FILE) \
  ESTIMATE=$(3) CSV_FILE=$(RC_DIR)/$(4).csv,$(RC_DIR)/$(4).log) \
|| { $(VERDICT) $(1) --fail "no $(3) estimate of $(notdir $(2)) (see $(RC_DIR)/$(4).log)"; exit 1; }
endef

rc_missing = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,no $(notdir $(file)) in $(dir $(file));)))

# Per-layer C is fitted to the lengths that the global route estimates, so
# both stages are estimated first. Lengths do not depend on the table.
rc-fit:
	@missing="$(call rc_missing,$(GRT_ODB) $(PLACE_ODB))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-fit --fail "$${missing%;}"; exit 1; fi
	@$(call own_extract,rc-fit)
	@$(call own_estimate,rc-fit,$(GRT_ODB),global_routing,global_route_lengths)
	@$(call own_estimate,rc-fit,$(PLACE_ODB),placement,placement_lengths)
	@python3 scripts/rc_fit.py --def $(RC_DIR)/routed.def --spef $(RC_DIR)/routed.spef --lef $(TECH_LEF) \
	  --global-route $(RC_DIR)/global_route_lengths.csv --placement $(RC_DIR)/placement_lengths.csv \
	  --previous $(RC_FILE) --table $(RC_TABLE) --dir $(OWN_DIR) \
	  --stage "$(call stage_of,$(ROUTED_ODB)), lengths of $(call stage_of,$(GRT_ODB)) and $(call stage_of,$(PLACE_ODB))"

# The flow's own placement record is judged as it stands; placement and
# global route are also estimated again with the table in force.
rc-correlation:
	@missing="$(call rc_missing,$(PLACE_CAPS) $(PLACE_ODB) $(GRT_ODB))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-correlation --fail "$${missing%;}"; exit 1; fi
	@$(call own_extract,rc-correlation)
	@$(call own_estimate,rc-correlation,$(PLACE_ODB),placement,placement_caps)
	@$(call own_estimate,rc-correlation,$(GRT_ODB),global_routing,global_route_caps)
	@python3 scripts/rc_correlate.py --placement $(PLACE_CAPS) --placement-table $(RC_DIR)/placement_caps.csv \
	  --global-route $(RC_DIR)/global_route_caps.csv --liberty $(SLOW_LIBS) \
	  --def $(RC_DIR)/routed.def --spef $(RC_DIR)/routed.spef --lef $(TECH_LEF) \
	  --stage "$(call stage_of,$(ROUTED_ODB)) against $(notdir $(PLACE_CAPS)), and $(call stage_of,$(PLACE_ODB)) and $(call stage_of,$(GRT_ODB)) with $(notdir $(RC_FILE))" \
	  --dir $(OWN_DIR)

# ==============================================================================
# Post-CTS against routed slack by endpoint
# ==============================================================================

CTS_ODB     ?= $(FLOW_RESULTS)/4_cts.odb
FUNC_SDC    ?= constraints/func.sdc
SPEF_SLOW   ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_FAST   ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SLACK_DIR    = $(OWN_DIR)/slack

# $(1) name, $(2) libraries, $(3) database, $(4) max or min, $(5) SPEF or empty
own_endpoint_slack = $(call own_layout,scripts/endpoint_slack.tcl,LIB_FILES="$(2)" ODB_FILE=$(3) SDC_FILE=$(FUNC_SDC) \
	CHECK=$(4) CSV_FILE=$(SLACK_DIR)/$(1).csv $(if $(5),SPEF_FILE=$(5),RC_FILE=$(RC_FILE)),$(SLACK_DIR)/$(1).log) \
	|| { $(VERDICT) slack-compare --fail "$(1) slack not timed (see $(SLACK_DIR)/$(1).log)"; exit 1; }

# The routed side uses the sign-off's own parasitics, which must be newer
# than the routed block.
slack-compare:
	@mkdir -p $(SLACK_DIR) && rm -f $(SLACK_DIR)/*.csv
	@missing="$(if $(wildcard $(CTS_ODB)),,no clock tree stage $(CTS_ODB); )$(if $(ROUTED_ODB),,no routed block (6_final.odb or 5_route.odb); )"; \
	if [ -n "$$missing" ]; then $(VERDICT) slack-compare --fail "$${missing%; }"; exit 1; fi
	@for spef in $(SPEF_SLOW) $(SPEF_FAST); do \
	  if [ ! $$spef -nt $(ROUTED_ODB) ]; then \
	    $(VERDICT) slack-compare --fail "sign-off parasitics $$spef missing or older than $(ROUTED_ODB)"; exit 1; \
	  fi; \
	done
	@$(call own_endpoint_slack,cts_setup,$(SLOW_LIBS),$(CTS_ODB),max,)
	@$(call own_endpoint_slack,cts_hold,$(FAST_LIBS),$(CTS_ODB),min,)
	@$(call own_endpoint_slack,routed_setup,$(SLOW_LIBS),$(ROUTED_ODB),max,$(SPEF_SLOW))
	@$(call own_endpoint_slack,routed_hold,$(FAST_LIBS),$(ROUTED_ODB),min,$(SPEF_FAST))
	@python3 scripts/slack_compare.py --plan doc/physical.rst \
	  --cts-setup $(SLACK_DIR)/cts_setup.csv --routed-setup $(SLACK_DIR)/routed_setup.csv \
	  --cts-hold $(SLACK_DIR)/cts_hold.csv --routed-hold $(SLACK_DIR)/routed_hold.csv \
	  --stage "$(notdir $(CTS_ODB)) against $(call stage_of,$(ROUTED_ODB)) with the sign-off's parasitics" --dir $(OWN_DIR)

# The including Makefile keeps its own default target.
ifeq ($(firstword $(MAKEFILE_LIST)),$(OWN_MAKEFILE))
.DEFAULT_GOAL := own-signoff
else
.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
endif
