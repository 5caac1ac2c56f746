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

# A setting of flow/config.mk as the flow reads it for FLOW_VARIANT, so that
# a grade's own block counts
flow_setting = $(shell $(MAKE) -s --no-print-directory -f flow/config.mk PROJECT_DIR=$(CURDIR) \
	FLOW_VARIANT=$(FLOW_VARIANT) --eval 'flow-setting: ; @echo $$($(1))' flow-setting)
SPARE_FLOP_CLOCK = $(call flow_setting,SPARE_FLOP_CLOCK)

VERDICT   = python3 scripts/own_verdict.py --dir $(OWN_DIR)
stage_of  = $(basename $(notdir $(1)))
latest    = $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,$(1))))

SLOW_LIBS   = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
FAST_LIBS   = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/$(MACRO)_fast_1p32V_m55C.lib
TECH_LEF    = $(PLATFORM)/lef/sg13g2_tech.lef
KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/$(MACRO).v

.PHONY: own-signoff scan-sim xprop-sim rc-fit rc-settle rc-table rc-correlation rc-split rc-grt-trial slack-compare \
	rc-attempt rc-crowding-fit

include tools/own_checks.mk

# ==============================================================================
# All checks
# ==============================================================================

OWN_CHECKS = scan-sim xprop-sim rc-settle rc-correlation slack-compare clock-report-cts clock-report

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
	  --pairs setup/scan_pairs.txt --spare-flop-clock "$(SPARE_FLOP_CLOCK)" --out $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.log 2>&1 \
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

ROUTED_ODB   ?= $(call latest,6_final.odb 5_route.odb)
GRT_ODB      ?= $(FLOW_RESULTS)/5_1_grt.odb
PLACE_ODB    ?= $(FLOW_RESULTS)/3_place.odb
PLACE_CAPS   ?= $(FLOW_RESULTS)/3_place_wire_cap.csv
RCX_RULES    ?= $(PLATFORM)/rcx_patterns.rules
RC_TABLE     ?= $(OWN_DIR)/rc_table.tcl
RC_TOLERANCE ?= 0.02
RC_DIR        = $(OWN_DIR)/rc

# Estimates use the fitted table once there is one, else the platform's.
# RC_HOOK, empty for the flow's estimates, names an estimate model of the
# layout tool's that is sourced after the table.
RC_FILE ?= $(firstword $(wildcard flow/rc_table.tcl) $(PLATFORM)/setRC.tcl)
RC_HOOK ?=

# The clock-tree stage is timed as the flow times it, with the table's C at
# the session's corner (RC_CORNER).
TIMING_RC_FILE ?= $(firstword $(wildcard flow/rc_corners.tcl) $(RC_FILE))

# The routed block is extracted here, unless ROUTED_SPEF names an extraction
# of it (the sign-off's typical corner, say) and ROUTED_DEF the DEF that was
# extracted.
ROUTED_SPEF ?=
ROUTED_DEF  ?=
RC_SPEF      = $(or $(ROUTED_SPEF),$(RC_DIR)/routed.spef)
RC_DEF       = $(if $(ROUTED_SPEF),$(ROUTED_DEF),$(RC_DIR)/routed.def)
RC_ROUTED    = $(if $(ROUTED_SPEF),$(notdir $(ROUTED_SPEF)),$(call stage_of,$(ROUTED_ODB)))

# $(1) check: extracts the routed block unless its extraction is newer
define own_extract_here
test -n "$(ROUTED_ODB)" || { $(VERDICT) $(1) --fail "no routed block: neither 6_final.odb nor 5_route.odb in $(FLOW_RESULTS)"; exit 1; }; \
mkdir -p $(RC_DIR); \
if [ ! $(RC_DIR)/routed.spef -nt $(ROUTED_ODB) ] || [ ! $(RC_DIR)/routed.def -nt $(ROUTED_ODB) ]; then \
  rm -f $(RC_DIR)/routed.spef $(RC_DIR)/routed.def; \
  $(call own_layout,scripts/rc_extract.tcl,ODB_FILE=$(ROUTED_ODB) TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) \
    DEF_FILE=$(RC_DIR)/routed.def SPEF_FILE=$(RC_DIR)/routed.spef,$(RC_DIR)/extract.log) \
  || { rm -f $(RC_DIR)/routed.spef; $(VERDICT) $(1) --fail "extraction of $(ROUTED_ODB) failed (see $(RC_DIR)/extract.log)"; exit 1; }; \
fi
endef

define own_extract_given
mkdir -p $(RC_DIR); \
test -n "$(ROUTED_DEF)" || { $(VERDICT) $(1) --fail "ROUTED_SPEF is given without ROUTED_DEF"; exit 1; }; \
missing="$(call rc_missing,$(ROUTED_SPEF) $(ROUTED_DEF))"; \
if [ -n "$$missing" ]; then $(VERDICT) $(1) --fail "$${missing%;}"; exit 1; fi
endef

own_extract = $(if $(ROUTED_SPEF),$(call own_extract_given,$(1)),$(call own_extract_here,$(1)))

# $(1) check, $(2) layout, $(3) placement or global_routing, $(4) table name
define own_estimate
rm -f $(RC_DIR)/$(4).csv; \
$(call own_layout,scripts/wire_cap.tcl,LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(2) RC_FILE=$(RC_FILE) \
  RC_HOOK=$(RC_HOOK) RCX_RULES=$(RCX_RULES) ESTIMATE=$(3) CSV_FILE=$(RC_DIR)/$(4).csv,$(RC_DIR)/$(4).log) \
|| { $(VERDICT) $(1) --fail "no $(3) estimate of $(notdir $(2)) (see $(RC_DIR)/$(4).log)"; exit 1; }
endef

rc_missing = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,no $(notdir $(file)) in $(dir $(file));)))

# Per-layer C is fitted to the lengths that the global route estimates, so
# both stages are estimated first. Lengths do not depend on the table. The
# fit also judges the step against the table in force (rc-settle).
rc-fit:
	@rm -f $(OWN_DIR)/rc-settle.txt
	@missing="$(call rc_missing,$(GRT_ODB) $(PLACE_ODB))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-fit --fail "$${missing%;}"; exit 1; fi
	@$(call own_extract,rc-fit)
	@$(call own_estimate,rc-fit,$(GRT_ODB),global_routing,global_route_lengths)
	@$(call own_estimate,rc-fit,$(PLACE_ODB),placement,placement_lengths)
	@python3 scripts/rc_fit.py --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) \
	  --global-route $(RC_DIR)/global_route_lengths.csv --placement $(RC_DIR)/placement_lengths.csv \
	  --previous $(RC_FILE) --table $(RC_TABLE) --tolerance $(RC_TOLERANCE) --dir $(OWN_DIR) \
	  --stage "$(RC_ROUTED), lengths of $(call stage_of,$(GRT_ODB)) and $(call stage_of,$(PLACE_ODB))"

# Fails until a fit from a block made with the table in force moves no value
# by more than RC_TOLERANCE.
rc-settle: rc-fit
	@cat $(OWN_DIR)/rc-settle.txt && grep -q '^PASS' $(OWN_DIR)/rc-settle.txt

# The fitted table becomes the flow's only by this step, which starts the
# next flow run; sign-off never changes the table in force.
rc-table: rc-fit
	cp $(RC_TABLE) flow/rc_table.tcl

# OpenROAD's own estimates of the placed DEF. OpenROAD prices a wire at its
# length times the layer's C, where the layout tool prices crowded wires
# higher, so a block that estimates with OpenROAD takes a table of its own.
.PHONY: rc-plain rc-plain-table rc-plain-adopt

OPENROAD       ?= openroad
PLACE_DEF      ?= $(FLOW_RESULTS)/3_place.def
PLAIN_RC_FILE  ?= $(firstword $(wildcard flow/rc_table_plain.tcl) $(RC_FILE))
PLAIN_TABLE    ?= $(OWN_DIR)/rc_table_plain.tcl
PLAIN_LEFS      = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(MACRO).lef
PLAIN_DIR       = $(RC_DIR)/plain

# Global route as in the flow: the floorplan's routing layers, then the
# global-route stage's reductions from flow/config.mk. OpenROAD stops with
# GRT-0116 when overflow is left, which the flow's own route of this block
# also leaves, so congestion is allowed.
PLAIN_FASTROUTE ?= flow/fastroute.tcl
PLAIN_SETTINGS   = GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5
PLAIN_GRT_ARGS  ?= $(TRIAL_GRT_ARGS) -allow_congestion
plain_setting    = $(shell sed -n 's/^export $(1) *:\?= *//p' flow/config.mk)

# $(1) check, $(2) table, $(3) name of the estimates
define own_plain_estimate
missing="$(strip $(call rc_missing,$(PLACE_DEF) $(2) $(PLAIN_FASTROUTE)) \
  $(foreach name,$(PLAIN_SETTINGS),$(if $(call plain_setting,$(name)),,no $(name) in flow/config.mk;)))"; \
if [ -n "$$missing" ]; then $(VERDICT) $(1) --fail "$${missing%;}"; exit 1; fi; \
mkdir -p $(PLAIN_DIR) && rm -f $(PLAIN_DIR)/placement_$(3).csv $(PLAIN_DIR)/global_route_$(3).csv; \
env LEF_FILES="$(PLAIN_LEFS)" LIB_FILES="$(SLOW_LIBS)" DEF_FILE=$(PLACE_DEF) RC_FILE=$(2) FASTROUTE_TCL=$(PLAIN_FASTROUTE) \
  $(foreach name,$(PLAIN_SETTINGS),$(name)=$(call plain_setting,$(name))) GRT_ARGS="$(PLAIN_GRT_ARGS)" \
  REPORT_FILE=$(PLAIN_DIR)/congestion_$(3).rpt PLACEMENT_CSV=$(PLAIN_DIR)/placement_$(3).csv \
  GLOBAL_ROUTE_CSV=$(PLAIN_DIR)/global_route_$(3).csv \
  $(OPENROAD) -threads $(OWN_THREADS) -no_init -exit scripts/rc_plain.tcl > $(PLAIN_DIR)/$(3).log 2>&1 \
  && test -s $(PLAIN_DIR)/global_route_$(3).csv \
|| { $(VERDICT) $(1) --fail "no OpenROAD estimate of $(notdir $(PLACE_DEF)) (see $(PLAIN_DIR)/$(3).log)"; exit 1; }
endef

# Both records of OpenROAD's estimates with PLAIN_RC_FILE, judged as
# rc-correlation judges the flow's
rc-plain:
	@$(call own_extract,rc-plain)
	@$(call own_plain_estimate,rc-plain,$(PLAIN_RC_FILE),caps)
	@python3 scripts/rc_plain.py --placement $(PLAIN_DIR)/placement_caps.csv \
	  --global-route $(PLAIN_DIR)/global_route_caps.csv --liberty $(SLOW_LIBS) \
	  --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) \
	  --stage "$(RC_ROUTED) against OpenROAD's placement and global route of $(notdir $(PLACE_DEF)) with $(notdir $(PLAIN_RC_FILE))" \
	  --dir $(OWN_DIR)

# Per-layer C fitted to the lengths of OpenROAD's own route, R to the routed
# geometry and the placement wire to the Steiner length, as rc-fit does.
# Layers that cannot be fitted keep the values of PLAIN_RC_FILE.
rc-plain-table:
	@rm -f $(PLAIN_TABLE)
	@$(call own_extract,rc-plain-table)
	@$(call own_plain_estimate,rc-plain-table,$(PLAIN_RC_FILE),lengths)
	@python3 scripts/rc_fit.py --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) \
	  --global-route $(PLAIN_DIR)/global_route_lengths.csv --placement $(PLAIN_DIR)/placement_lengths.csv \
	  --previous $(PLAIN_RC_FILE) --table $(PLAIN_TABLE) --dir $(OWN_DIR) \
	  --name rc-plain-table --settle "" --fit-csv $(PLAIN_DIR)/fit.csv --target "make rc-plain-table" \
	  --banner "rc_table_plain.tcl : per-layer wire R and C for OpenROAD's estimates" \
	  --stage "$(RC_ROUTED), lengths of OpenROAD's global route and placement of $(notdir $(PLACE_DEF))"

# The flow itself never reads this table.
rc-plain-adopt: rc-plain-table
	cp $(PLAIN_TABLE) flow/rc_table_plain.tcl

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
	  --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) \
	  --stage "$(RC_ROUTED) against $(notdir $(PLACE_CAPS)), and $(call stage_of,$(PLACE_ODB)) and $(call stage_of,$(GRT_ODB)) with $(notdir $(RC_FILE))" \
	  --dir $(OWN_DIR)

# Global route trials: the clock-tree stage routed again with other layer
# adjustments (Metal2 to Metal5) or options, and estimated with the table in
# force. TRIAL_HOOKS are the floorplan's routing layers and the global-route
# stage's diodes, as the block was made with them. No repair follows, so a
# trial compares with 5_1_grt on the nets that the flow's repair left alone.
# rc-split judges the trials in RC_TRIALS.
CTS_SDC        ?= $(FLOW_RESULTS)/4_cts.sdc
TRIAL          ?= trial
TRIAL_ADJUST   ?= 0.65 0.50 0.15 0.15
TRIAL_GRT_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
TRIAL_HOOKS    ?= flow/fastroute.tcl flow/macro_antennas.tcl
TRIAL_DIR       = $(RC_DIR)/$(TRIAL)
RC_TRIALS      ?=

rc-grt-trial:
	@missing="$(call rc_missing,$(CTS_ODB) $(CTS_SDC))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-grt-trial --fail "$${missing%;}"; exit 1; fi
	@test $(words $(TRIAL_ADJUST)) -eq 4 || { $(VERDICT) rc-grt-trial --fail "TRIAL_ADJUST needs four values, Metal2 to Metal5"; exit 1; }
	@mkdir -p $(TRIAL_DIR) && rm -f $(TRIAL_DIR)/5_1_grt.odb
	@$(call own_layout,scripts/rc_global_route.tcl,LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(CTS_ODB) SDC_FILE=$(CTS_SDC) \
	  RC_FILE=$(RC_FILE) FASTROUTE_TCL=$(word 1,$(TRIAL_HOOKS)) ANTENNA_TCL=$(word 2,$(TRIAL_HOOKS)) \
	  GRT_ADJUST_METAL2=$(word 1,$(TRIAL_ADJUST)) GRT_ADJUST_METAL3=$(word 2,$(TRIAL_ADJUST)) \
	  GRT_ADJUST_METAL4=$(word 3,$(TRIAL_ADJUST)) GRT_ADJUST_METAL5=$(word 4,$(TRIAL_ADJUST)) \
	  GRT_ARGS="$(TRIAL_GRT_ARGS)" REPORT_FILE=$(TRIAL_DIR)/congestion.rpt OUT_ODB=$(TRIAL_DIR)/5_1_grt.odb,$(TRIAL_DIR)/global_route.log) \
	  || { $(VERDICT) rc-grt-trial --fail "global route of $(notdir $(CTS_ODB)) failed (see $(TRIAL_DIR)/global_route.log)"; exit 1; }
	@$(call own_estimate,rc-grt-trial,$(TRIAL_DIR)/5_1_grt.odb,global_routing,$(TRIAL)/global_route_caps)
	@total=$$(awk '/Final congestion report/ {found = 1} found && $$1 == "Total" {print; exit}' $(TRIAL_DIR)/global_route.log); \
	if [ -z "$$total" ]; then $(VERDICT) rc-grt-trial --fail "no final congestion report in $(TRIAL_DIR)/global_route.log"; exit 1; fi; \
	echo "rc-grt-trial: $(TRIAL), adjustments $(TRIAL_ADJUST), final congestion: $$total"

# Estimate models aimed at the density dependence of the extracted C/um
# (runs/rc-correlation.rst, section 11). An attempt estimates placement and
# global route of the same block with ATTEMPT_HOOK in force and is judged as
# rc-correlation judges the flow, in a folder of its own; rc-split then
# splits the attempts named in RC_ATTEMPTS on the flow's global route.
ATTEMPT      ?= rules
ATTEMPT_HOOK ?= tools/rc_rules.tcl
RC_ATTEMPTS  ?=

rc-attempt:
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) rc-correlation OWN_DIR=$(OWN_DIR)/$(ATTEMPT) \
	  RC_HOOK=$(ATTEMPT_HOOK) ROUTED_SPEF=$(RC_SPEF) ROUTED_DEF=$(RC_DEF) || true
	@test -f $(OWN_DIR)/$(ATTEMPT)/rc-correlation.txt

# Lone and crowded C per layer, fitted to the routed block on the flow's
# global route; the factors go to CROWDING_HOOK.
CROWDING_HOOK ?= $(OWN_DIR)/rc_crowding.tcl

rc-crowding-fit:
	@missing="$(call rc_missing,$(GRT_ODB))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-crowding-fit --fail "$${missing%;}"; exit 1; fi
	@$(call own_extract,rc-crowding-fit)
	@$(call own_layout,tools/rc_crowding_basis.tcl,LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(GRT_ODB) RC_FILE=$(RC_FILE) \
	  CSV_FILE=$(RC_DIR)/crowding_basis.csv,$(RC_DIR)/crowding_basis.log) \
	  || { $(VERDICT) rc-crowding-fit --fail "no lengths from $(GRT_ODB) (see $(RC_DIR)/crowding_basis.log)"; exit 1; }
	@python3 scripts/rc_crowding_fit.py --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) --liberty $(SLOW_LIBS) \
	  --table $(RC_FILE) --basis $(RC_DIR)/crowding_basis.csv --hook $(CROWDING_HOOK) \
	  --stage "$(RC_ROUTED) and $(call stage_of,$(GRT_ODB))" --dir $(OWN_DIR)

# The correlation's error split into length, layer mix, value and scatter,
# on the nets that every record judges.
rc-split:
	@missing="$(call rc_missing,$(PLACE_CAPS) $(PLACE_ODB) $(GRT_ODB))"; \
	if [ -n "$$missing" ]; then $(VERDICT) rc-split --fail "$${missing%;}"; exit 1; fi
	@$(call own_extract,rc-split)
	@$(call own_estimate,rc-split,$(PLACE_ODB),placement,placement_caps)
	@$(call own_estimate,rc-split,$(GRT_ODB),global_routing,global_route_caps)
	@python3 scripts/rc_split.py --placement-flow $(PLACE_CAPS) --placement $(RC_DIR)/placement_caps.csv \
	  --global-route $(RC_DIR)/global_route_caps.csv --table $(RC_FILE) --liberty $(SLOW_LIBS) \
	  --def $(RC_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF) \
	  $(foreach trial,$(RC_TRIALS),--trial $(trial)=$(RC_DIR)/$(trial)/global_route_caps.csv) \
	  $(foreach attempt,$(RC_ATTEMPTS),--attempt $(attempt)=$(OWN_DIR)/$(attempt)/rc/global_route_caps.csv) \
	  --stage "$(RC_ROUTED) against $(call stage_of,$(PLACE_ODB)) and $(call stage_of,$(GRT_ODB)) with $(notdir $(RC_FILE))" \
	  --dir $(OWN_DIR)

# ==============================================================================
# Post-CTS against routed slack by endpoint
# ==============================================================================

CTS_ODB     ?= $(FLOW_RESULTS)/4_cts.odb
FUNC_SDC    ?= constraints/func.sdc
SPEF_SLOW   ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_FAST   ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SLACK_DIR    = $(OWN_DIR)/slack
# Cells that an ECO removed, whose endpoints are set aside; empty for a
# layout of the flow itself
REMOVED_CELLS ?=
# Section of the physical plan whose stage margins apply; empty for the
# release's
PLAN_SECTION  ?=

# $(1) name, $(2) libraries, $(3) database, $(4) max or min, $(5) SPEF or
# empty, $(6) corner of the estimate
own_endpoint_slack = $(call own_layout,scripts/endpoint_slack.tcl,LIB_FILES="$(2)" ODB_FILE=$(3) SDC_FILE=$(FUNC_SDC) \
	CHECK=$(4) CSV_FILE=$(SLACK_DIR)/$(1).csv $(if $(5),SPEF_FILE=$(5),RC_FILE=$(TIMING_RC_FILE) RC_CORNER=$(6)),$(SLACK_DIR)/$(1).log) \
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
	@$(call own_endpoint_slack,cts_setup,$(SLOW_LIBS),$(CTS_ODB),max,,slow)
	@$(call own_endpoint_slack,cts_hold,$(FAST_LIBS),$(CTS_ODB),min,,fast)
	@$(call own_endpoint_slack,routed_setup,$(SLOW_LIBS),$(ROUTED_ODB),max,$(SPEF_SLOW))
	@$(call own_endpoint_slack,routed_hold,$(FAST_LIBS),$(ROUTED_ODB),min,$(SPEF_FAST))
	@python3 scripts/slack_compare.py --plan doc/physical.rst $(if $(PLAN_SECTION),--plan-section $(PLAN_SECTION)) \
	  --cts-setup $(SLACK_DIR)/cts_setup.csv --routed-setup $(SLACK_DIR)/routed_setup.csv \
	  --cts-hold $(SLACK_DIR)/cts_hold.csv --routed-hold $(SLACK_DIR)/routed_hold.csv \
	  --stage "$(notdir $(CTS_ODB)) against $(call stage_of,$(ROUTED_ODB)) with the sign-off's parasitics" --dir $(OWN_DIR) \
	  $(if $(REMOVED_CELLS),--removed $(REMOVED_CELLS))

# ==============================================================================
# Clock insertion delay and skew
# ==============================================================================

.PHONY: clock-report-cts clock-report

CLOCK_DIR = $(OWN_DIR)/clock

# Bounds in ns, one value or clock and value pairs; empty reports only.
# They are the physical plan's (clocks): median latency, spread within the
# tree's 150 ps plus the clock-tree stage's 0.6 ns margin, port registers
# within sign-off's own limit of the mean, SRAMs within 0.5 ns of the
# registers that capture from them and drive them. The port registers'
# spread is bounded through their gap.
CLOCK_LATENCY_MAX     ?= clk_core 2.5 clk_cfg 1.5
CLOCK_SPREAD_MAX      ?= 0.75
CLOCK_PORT_SPREAD_MAX ?=
CLOCK_PORT_GAP_MAX    ?= clk_core 0.5 clk_cfg 1.1
CLOCK_SRAM_OFFSET_MAX ?= 0.5

CLOCK_BOUNDS = CLOCK_LATENCY_MAX="$(CLOCK_LATENCY_MAX)" CLOCK_SPREAD_MAX="$(CLOCK_SPREAD_MAX)" \
	CLOCK_PORT_SPREAD_MAX="$(CLOCK_PORT_SPREAD_MAX)" CLOCK_PORT_GAP_MAX="$(CLOCK_PORT_GAP_MAX)" \
	CLOCK_SRAM_OFFSET_MAX="$(CLOCK_SRAM_OFFSET_MAX)"

# $(1) check, $(2) libraries, $(3) database, $(4) SPEF or empty, $(5) verdict
# folder. A session that stops before its verdict line fails on its own.
define own_clock_report
{ $(call own_layout,scripts/clock_report.tcl,LIB_FILES="$(2)" ODB_FILE=$(3) SDC_FILE=$(FUNC_SDC) \
    $(if $(4),SPEF_FILE=$(4),RC_FILE=$(TIMING_RC_FILE) RC_CORNER=slow) $(CLOCK_BOUNDS) \
    SPARE_FLOP_CLOCK="$(SPARE_FLOP_CLOCK)",$(CLOCK_DIR)/$(1).log); \
  echo $$? > $(CLOCK_DIR)/$(1).status; }; \
if grep -q '^clock_report \(PASS\|FAIL\):' $(CLOCK_DIR)/$(1).log; then \
  $(VERDICT) $(1) --log $(CLOCK_DIR)/$(1).log --status $(CLOCK_DIR)/$(1).status --marker clock_report --dir $(5); \
else \
  $(VERDICT) $(1) --fail "clock report of $(notdir $(3)) ended without a verdict (see $(CLOCK_DIR)/$(1).log)" --dir $(5); \
fi
endef

clock-report-cts:
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/clock-report-cts.*
	@test -f $(CTS_ODB) || { $(VERDICT) clock-report-cts --fail "no clock tree stage $(CTS_ODB)"; exit 1; }
	@$(call own_clock_report,clock-report-cts,$(SLOW_LIBS),$(CTS_ODB),,$(OWN_DIR))

# One session a corner. Both verdicts go to the check's record, and the
# parasitics must be newer than the routed block.
clock-report:
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/clock-report-slow.* $(CLOCK_DIR)/clock-report-fast.*
	@test -n "$(ROUTED_ODB)" || { $(VERDICT) clock-report --fail "no routed block: neither 6_final.odb nor 5_route.odb in $(FLOW_RESULTS)"; exit 1; }
	@for spef in $(SPEF_SLOW) $(SPEF_FAST); do \
	  if [ ! $$spef -nt $(ROUTED_ODB) ]; then \
	    $(VERDICT) clock-report --fail "sign-off parasitics $$spef missing or older than $(ROUTED_ODB)"; exit 1; \
	  fi; \
	done
	@failed=0; \
	$(call own_clock_report,clock-report-slow,$(SLOW_LIBS),$(ROUTED_ODB),$(SPEF_SLOW),$(CLOCK_DIR)) || failed=1; \
	$(call own_clock_report,clock-report-fast,$(FAST_LIBS),$(ROUTED_ODB),$(SPEF_FAST),$(CLOCK_DIR)) || failed=1; \
	cat $(CLOCK_DIR)/clock-report-slow.txt $(CLOCK_DIR)/clock-report-fast.txt > $(OWN_DIR)/clock-report.txt; \
	exit $$failed

# ==============================================================================
# Shift-mode checks into the other clock's registers
# ==============================================================================

# A report, not a check: for each corner of a sign-off run (SIGNOFF_OUT),
# the paths from scan_en to the scan enables of the clk_cfg registers and
# clock gates, and from each reset to the reset pins of the other domain's
# registers, timed with the layout and parasitics of that run and the
# committed shift constraints; then sign-off's own rows for the same pins.
SHIFT_HOLD_DIR     = $(OWN_DIR)/shift-hold
SHIFT_HOLD_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: shift-hold-report
shift-hold-report:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@for corner in $(SHIFT_HOLD_CORNERS); do \
	  env RUN_DIR=$(abspath $(SIGNOFF_OUT)) CORNER=$$corner MODE=shift SDC_FILES=constraints/shift.sdc \
	    PROJECT_DIR=$(CURDIR) WORK_DIR=$(abspath $(SHIFT_HOLD_DIR)) REPORT_FILE=$(abspath $(SHIFT_HOLD_DIR))/$$corner.txt \
	    PATHS_FILE=$(abspath $(SHIFT_HOLD_DIR))/$$corner.paths PINS_FILE=$(abspath $(SHIFT_HOLD_DIR))/$$corner.pins \
	    openroad -no_splash -no_init -threads $(OWN_THREADS) -exit scripts/shift_hold_report.tcl \
	    > $(SHIFT_HOLD_DIR)/$$corner.log 2>&1 || { tail -20 $(SHIFT_HOLD_DIR)/$$corner.log; exit 1; }; \
	  echo "== $$corner"; cat $(SHIFT_HOLD_DIR)/$$corner.txt; \
	done
	python3 scripts/shift_hold_rows.py $(SIGNOFF_OUT) $(SHIFT_HOLD_DIR)/slow_1p08V_125C.pins | tee $(SHIFT_HOLD_DIR)/rows.txt

# The including Makefile keeps its own default target.
ifeq ($(firstword $(MAKEFILE_LIST)),$(OWN_MAKEFILE))
.DEFAULT_GOAL := own-signoff
else
.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
endif
