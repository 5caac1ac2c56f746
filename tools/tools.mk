# ------------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout and equivalence tools
# ------------------------------------------------------------------------------
# Included by the top-level Makefile, which sets TOP, RTL, BUILD_DIR, THREADS
# and the stage outputs named below.

GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
EQCHECK  ?= eqcheck
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO    := RM_IHPSG13_1P_512x64_c2_bm_bist

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_DIR        ?= $(BUILD_DIR)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMETERS ?= NUM_OFFSETS=5

# $(1) output folder, $(2) RTL files
define synthesize
mkdir -p $(1) && SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
SYNTH_RTL="$(2)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
SYNTH_SDC=constraints/flow.sdc SYNTH_SDC_DIR=/opt/signoff \
SYNTH_DONT_USE=setup/synthesis_dont_use.txt SETUP_STAGE_MARGIN=$(call config_value,SYNTH_SETUP_MARGIN) \
$(GATESYN) --run-record $(1)/run_record.json tools/synth.tcl \
  > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }; \
grep -E "FLOW-040|SDC-002" $(1)/synth.log || true; \
if grep -q "SDC-002.*constraints/" $(1)/synth.log; then echo "synthesis: an SDC line failed (SDC-002)"; exit 1; fi
endef

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(RTL))

# ==============================================================================
# Layout: OpenROAD-flow-scripts driven with laypnr
# ==============================================================================

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	PROJECT_DIR=$(CURDIR)

# The netlist comes from gatesyn, so the flow's own synthesis outputs are
# copied in and kept (-o), or each call would redo every stage.
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
FLOW_KEEP    = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Copied only when the content differs, so that the flow goes by content
flow-netlist: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cmp -s constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || cp -p constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Each stage first deletes its results if its stamp changed (Makefile)
flow-floorplan: flow-netlist stamp-floorplan
	$(FLOW_MAKE) $(FLOW_KEEP) floorplan

flow-place: flow-floorplan stamp-place
	$(FLOW_MAKE) $(FLOW_KEEP) place

flow-cts: flow-place stamp-cts
	$(FLOW_MAKE) $(FLOW_KEEP) cts

# Detailed routing starts only from a global route that every gcell edge's
# real tracks can hold and that kept every clock net's rule: otherwise the
# stage's database is set aside, so that the next call routes again, and the
# router's lines are shown. Overflow against the adjusted capacity alone is
# reported.
GRT_LOG = $(FLOW_LOGS_DIR)/5_1_grt.log

flow-grt: flow-cts stamp-grt
	$(FLOW_MAKE) $(FLOW_KEEP) grt
	@grep -q "GRT-0096" $(GRT_LOG) || { echo "flow-grt: no congestion report in $(GRT_LOG)"; exit 1; }
	@grep -h "GRT-9010\|GRT-9016\|GRT-9011" $(GRT_LOG) || true
	@if grep -E "GRT-0273|[1-9][0-9]* (gcell edges )?have more wires than free tracks" $(GRT_LOG); then \
	  mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.rejected.odb; \
	  echo "flow-grt: the global route drops a clock rule or has edges short of real tracks (lines above); 5_1_grt.odb set aside"; \
	  exit 1; \
	fi

flow-route: flow-grt stamp-route
	$(FLOW_MAKE) $(FLOW_KEEP) route

flow-final: flow-route stamp-final
	$(FLOW_MAKE) $(FLOW_KEEP) finish

# The flow's table, or the estimate model that wraps it
RC_IN_FORCE = $(subst $$(PROJECT_DIR)/,,$(call config_value,LAYER_PARASITICS_FILE))

# ECO: a scripted repair of the routed block, written as 6_1_fill of a
# variant of its own, whose report and GDS the flow then makes. -o keeps
# the flow from building that variant's earlier stages.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    = $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)

flow-eco: flow-final stamp-eco
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	test -f $(ECO_RESULTS)/6_1_fill.odb || \
	  env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) LAYER_PARASITICS_FILE=$(RC_IN_FORCE) \
	  ODB_FILE=$(FLOW_RESULTS)/6_final.odb SDC_FILE=constraints/flow.sdc \
	  RESULTS_DIR=$(ECO_RESULTS) $(ECO_SETTINGS) \
	  $(LAYPNR) -threads $(THREADS) -exit tools/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { rm -f $(ECO_RESULTS)/6_1_fill.*; tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cmp -s $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc \
	  $(ECO_RESULTS)/6_final.gds

# ==============================================================================
# Functional ECO 1: the patched RTL brought into the release's routed block
# ==============================================================================

# Synthesis of the patched copy; the chains of the routed block, applied
# to its netlist, so that only the change differs; the netlist taken on by
# the routed block. Redone when an input's content changes.
ECO1_VARIANT = eco1
ECO1_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO1_VARIANT)
ECO1_LOGS    = $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(ECO1_VARIANT)
ECO1_SYNTH   = $(ECO1_DIR)/synth
ECO1_SCAN    = $(ECO1_DIR)/scan
ECO1_STAMP   = $(ECO1_DIR)/inputs.sha
ECO1_INPUTS  = $(ECO1_PATCH) $(RTL) $(wildcard tb/*.sv model/*.sv) design.json eco/design_paths.py \
	eco/scan_order.tcl eco/scan_netlist.tcl flow/scan.tcl tools/synth.tcl tools/eco_functional.tcl \
	constraints/flow.sdc setup/synthesis_dont_use.txt setup/dont_use.txt setup/fill_cells.txt \
	flow/config.mk $(RC_IN_FORCE)
ECO1_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_LAYOUT  = env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) TOP=$(TOP) PROJECT_DIR=$(CURDIR) $(LAYPNR) -threads $(THREADS) -exit

flow-eco1: flow-eco eco1-source
	@{ cat $(STAMP_DIR)/eco.sha; sha256sum $(ECO1_INPUTS); } > $(ECO1_STAMP).new; \
	if cmp -s $(ECO1_STAMP).new $(ECO1_STAMP); then rm $(ECO1_STAMP).new; else \
	  rm -rf $(ECO1_SYNTH) $(ECO1_SCAN) $(ECO1_RESULTS) $(ECO1_LOGS); mv $(ECO1_STAMP).new $(ECO1_STAMP); \
	  echo "eco1: inputs changed, the ECO is built again"; fi
	test -f $(ECO1_SYNTH)/$(TOP).v || { $(call synthesize,$(ECO1_SYNTH),$(ECO1_RTL)); }
	mkdir -p $(ECO1_SCAN) $(ECO1_RESULTS) $(ECO1_LOGS)
	test -f $(ECO1_SCAN)/$(TOP).v || { \
	  ODB_FILE=$(ECO_RESULTS)/6_final.odb CHAINS_FILE=$(ECO1_SCAN)/chains.txt \
	    $(ECO1_LAYOUT) eco/scan_order.tcl > $(ECO1_SCAN)/scan_order.log 2>&1 \
	  && NETLIST_IN=$(ECO1_SYNTH)/$(TOP).v CHAINS_FILE=$(ECO1_SCAN)/chains.txt CHAINS_REPORT=$(ECO1_SCAN)/chains.rpt \
	    NETLIST_OUT=$(ECO1_SCAN)/$(TOP).v $(ECO1_LAYOUT) eco/scan_netlist.tcl > $(ECO1_SCAN)/scan_netlist.log 2>&1 \
	  || { rm -f $(ECO1_SCAN)/$(TOP).v; tail -20 $(ECO1_SCAN)/*.log; exit 1; }; }
	grep -h "^scan_order:\|^scan_netlist:" $(ECO1_SCAN)/*.log
	test -f $(ECO1_RESULTS)/6_1_fill.odb || \
	  LAYER_PARASITICS_FILE=$(RC_IN_FORCE) ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO1_SCAN)/$(TOP).v \
	  SDC_FILE=constraints/flow.sdc RESULTS_DIR=$(ECO1_RESULTS) $(ECO_SETTINGS) \
	  $(ECO1_LAYOUT) tools/eco_functional.tcl > $(ECO1_LOGS)/6_0_eco.log 2>&1 \
	  || { rm -f $(ECO1_RESULTS)/6_1_fill.*; tail -20 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	grep "^eco_functional:" $(ECO1_LOGS)/6_0_eco.log
	cmp -s $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc || cp -p $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO1_VARIANT) -o $(ECO1_RESULTS)/6_1_fill.odb -o $(ECO1_RESULTS)/6_1_fill.sdc \
	  $(ECO1_RESULTS)/6_final.gds

# The ECO's layout against the patched RTL, with the same job
equivalence-eco1:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-eco1 EQ_ODB=$(ECO1_RESULTS)/6_final.odb \
	  EQ_RTL="$(ECO1_RTL)" EQ_STAGES=$(ECO1_SYNTH)/stages

# ==============================================================================
# Metal-only ECO 2: spare cells of the ECO 1 block, rewired
# ==============================================================================

# Synthesis of the patched copy, which sign-off and the proof compare the
# layout with; the edits on spare cells, found by query on the routed ECO 1
# block; the changed nets routed with every other net held, and spliced into
# its DEF; the database and the flow's report and GDS of that DEF. A spare
# whose pins the router finds shut in is passed over on the next attempt.
ECO2_VARIANT  = eco2
ECO2_RESULTS  = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO2_VARIANT)
ECO2_LOGS     = $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(ECO2_VARIANT)
ECO2_SYNTH    = $(ECO2_DIR)/synth
ECO2_WORK     = $(ECO2_DIR)/layout
ECO2_STAMP    = $(ECO2_DIR)/inputs.sha
ECO2_INPUTS   = $(ECO2_PATCH) eco/eco2_edits.tcl tools/wire_shapes.tcl eco/chain_report.tcl eco/scan_report.tcl flow/eco_metal.tcl \
	flow/def_splice.py flow/read_def.tcl
ECO2_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')
ECO2_ATTEMPTS = $(call config_value,ECO_METAL_ATTEMPTS)
ECO2_METAL    = LEF_FILES="$(LEF_FILES)" ECO_BOTTOM_LAYER=$(call config_value,ECO_METAL_BOTTOM_LAYER) \
	ECO_TOP_LAYER=$(call config_value,ECO_METAL_TOP_LAYER) ECO_HELD_LAYERS="$(call config_value,ECO_HELD_LAYERS)"

flow-eco2: flow-eco1 eco2-source
	@{ cat $(ECO1_STAMP); sha256sum $(ECO1_RESULTS)/6_final.def $(ECO2_INPUTS); } > $(ECO2_STAMP).new; \
	if cmp -s $(ECO2_STAMP).new $(ECO2_STAMP); then rm $(ECO2_STAMP).new; else \
	  rm -rf $(ECO2_SYNTH) $(ECO2_WORK) $(ECO2_RESULTS) $(ECO2_LOGS); mv $(ECO2_STAMP).new $(ECO2_STAMP); \
	  echo "eco2: inputs changed, the ECO is built again"; fi
	test -f $(ECO2_SYNTH)/$(TOP).v || { $(call synthesize,$(ECO2_SYNTH),$(ECO2_RTL)); }
	mkdir -p $(ECO2_WORK) $(ECO2_RESULTS) $(ECO2_LOGS)
	test -f $(ECO2_WORK)/patched.def || { \
	  rm -f $(ECO2_WORK)/blocked.txt; touch $(ECO2_WORK)/blocked.txt; \
	  for attempt in $$(seq 1 $(ECO2_ATTEMPTS)); do \
	    env ODB_FILE=$(ECO1_RESULTS)/6_final.odb EDITS_FILE=$(ECO2_WORK)/edits.tcl SPARES_FILE=$(ECO2_WORK)/spares.txt \
	      SPARES_BLOCKED=$(ECO2_WORK)/blocked.txt $(ECO2_METAL) \
	      $(ECO1_LAYOUT) eco/eco2_edits.tcl > $(ECO2_WORK)/edits.log 2>&1 || { tail -5 $(ECO2_WORK)/edits.log; exit 1; }; \
	    if env DEF_FILE=$(ECO1_RESULTS)/6_final.def EDIT_FILE=$(ECO2_WORK)/edits.tcl RESULTS_DIR=$(ECO2_WORK) $(ECO2_METAL) \
	      $(LAYPNR) -threads $(THREADS) -exit flow/eco_metal.tcl > $(ECO2_WORK)/eco_metal.log 2>&1; then break; fi; \
	    spare=$$(sed -n 's|.*DRT-0073\] No access point for \(spare_[^/]*\)/.*|\1|p' $(ECO2_WORK)/eco_metal.log | head -1); \
	    if [ -z "$$spare" ] || [ $$attempt = $(ECO2_ATTEMPTS) ]; then tail -5 $(ECO2_WORK)/eco_metal.log; exit 1; fi; \
	    echo "eco2: attempt $$attempt, $$spare shut in, passed over"; echo $$spare >> $(ECO2_WORK)/blocked.txt; \
	  done; \
	  python3 flow/def_splice.py --def $(ECO1_RESULTS)/6_final.def --eco-def $(ECO2_WORK)/eco_nets.def \
	    --nets $(ECO2_WORK)/eco_nets.txt --out $(ECO2_WORK)/patched.def; }
	grep -h "^eco2_edits:" $(ECO2_WORK)/edits.log
	grep -h "^eco_metal: \(old\|router\)" $(ECO2_WORK)/eco_metal.log
	test -f $(ECO2_RESULTS)/6_1_fill.odb || \
	  env LEF_FILES="$(LEF_FILES)" DEF_FILE=$(ECO2_WORK)/patched.def ODB_FILE=$(ECO2_RESULTS)/6_1_fill.odb \
	  $(LAYPNR) -exit flow/read_def.tcl > $(ECO2_LOGS)/6_0_read_def.log 2>&1 \
	  || { rm -f $(ECO2_RESULTS)/6_1_fill.odb; tail -20 $(ECO2_LOGS)/6_0_read_def.log; exit 1; }
	cmp -s $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc || cp -p $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cmp -s $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc || cp -p $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO2_VARIANT) -o $(ECO2_RESULTS)/6_1_fill.odb -o $(ECO2_RESULTS)/6_1_fill.sdc \
	  $(ECO2_RESULTS)/6_final.gds
	test -f $(ECO2_WORK)/chains.rpt || \
	  ODB_FILE=$(ECO2_RESULTS)/6_final.odb CHAINS_REPORT=$(ECO2_WORK)/chains.rpt \
	  $(ECO1_LAYOUT) eco/scan_report.tcl > $(ECO2_WORK)/scan_report.log 2>&1 \
	  || { rm -f $(ECO2_WORK)/chains.rpt; tail -20 $(ECO2_WORK)/scan_report.log; exit 1; }

# The ECO's layout against its patched RTL, with the same job
equivalence-eco2:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-eco2 EQ_ODB=$(ECO2_RESULTS)/6_final.odb \
	  EQ_RTL="$(ECO2_RTL)" EQ_STAGES=$(ECO2_SYNTH)/stages

# ECO 3's layout, a new run of the release flow, against its patched RTL
equivalence-eco3:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-eco3 EQ_ODB=$(ECO3_RESULTS)/6_final.odb \
	  EQ_RTL="$(ECO3_RTL)" EQ_STAGES=$(BUILD_DIR)/synth-eco3/stages

# ECO 4's layout, laid out as ECO 3's, against its patched RTL
equivalence-eco4:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-eco4 EQ_ODB=$(ECO4_RESULTS)/6_final.odb \
	  EQ_RTL="$(ECO4_RTL)" EQ_STAGES=$(BUILD_DIR)/synth-eco4/stages

# The speed grade's layout against its RTL (ECO 4's patched copy)
equivalence-grade135:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-grade135 \
	  EQ_ODB=$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/grade135/6_final.odb \
	  EQ_RTL="$(ECO4_RTL)" EQ_STAGES=$(BUILD_DIR)/synth-grade135/stages

# The low-power layout against its RTL (ECO 4's copy with eco/lp.patch)
equivalence-lp:
	$(MAKE) --no-print-directory equivalence-proof EQ_SUFFIX=-lp \
	  EQ_ODB=$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/lp_eco/6_final.odb \
	  EQ_RTL="$(LP_RTL)" EQ_STAGES=$(BUILD_DIR)/synth-lp/stages

LEF_FILES = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(MACRO).lef

# Settings of flow/config.mk that the floorplan check holds the layout to
FLOW_SETTING_NAMES = MACRO_NAME STACK_EDGE_GAP MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CHANNEL_DENSITY_MAX \
	SCAN_CHAINS SCAN_CFG_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUS_STAGE_LENGTH BUS_PIN_CLEARANCE
FLOW_SETTINGS = $(foreach name,$(FLOW_SETTING_NAMES),$(name)="$(shell sed -n 's/^export $(name) *:\?= *//p' flow/config.mk)")

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_RESULTS)/write_def.log 2>&1 \
	  || { tail $(FLOW_RESULTS)/write_def.log; exit 1; }

# Each mode's SDC is read strictly on the placed block in a session of its
# own; func also reports placed timing at the slow corner.
flow-place-checks:
	mkdir -p $(REPORT_DIR)
	for mode in flow func shift; do \
	  env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SDC_FILE=constraints/$$mode.sdc $$( [ $$mode = func ] && echo REPORT_FILE=$(abspath $(REPORT_DIR))/placed_func.txt ) \
	    $(LAYPNR) -exit flow/check_constraints.tcl > $(REPORT_DIR)/constraints_$$mode.log 2>&1 \
	    || { grep -E "Error|Warning|WARN" $(REPORT_DIR)/constraints_$$mode.log | head -20; exit 1; }; \
	  grep "check_constraints:" $(REPORT_DIR)/constraints_$$mode.log; \
	done

# ==============================================================================
# Equivalence: the placed netlist against the RTL
# ==============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the resolved build folder with its inputs one level below.
# Functional mode only: scan_en is held at 0 and the scan outputs are taken
# off both sides; with two clocks the glitch and crossing rule is off. The
# netlist must agree whatever an x of the RTL holds (golden_x: free). The
# RTL reads no array past its end, and a finding of an indexed x, an
# undriven net or a case pragma fails the target; the x defaults that
# gatesyn ref writes for if-else chains are never selected.
EQ_DIR       = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))/eqcheck$(EQ_SUFFIX)
EQ_ODB      ?= $(FLOW_RESULTS)/3_place.odb
EQ_RTL      ?= $(RTL)
EQ_STAGES   ?= $(SYNTH_DIR)/stages
EQ_SUFFIX   ?=
EQ_LIB       = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_MACRO_LIB = $(PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
EQ_BUDGET_S ?= 900
EQ_GENERICS  = $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter))

equivalence-proof:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) --lib $(EQ_LIB) --lib $(EQ_MACRO_LIB) $(EQ_GENERICS) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	ODB_FILE=$(EQ_ODB) NETLIST_FILE=$(EQ_DIR)/in/net.v \
	  $(LAYPNR) -exit tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	if grep -E '^(x Index|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
	  echo "equivalence: the RTL has an x that the netlist may resolve freely"; exit 1; fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(EQ_LIB)', '$(EQ_MACRO_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi

# ==============================================================================
# Timing and size of each saved stage, against its margin
# ==============================================================================

# Func at both corners; the routed stages read the flow's own extraction.
STAGE_ODBS = 3_place 4_cts 5_1_grt

stage-figures:
	mkdir -p $(REPORT_DIR)/stages
	for stage in $(STAGE_ODBS); do \
	  env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) LAYER_PARASITICS_FILE=$(RC_IN_FORCE) \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb SDC_FILE=constraints/flow.sdc FIGURES_FILE=$(REPORT_DIR)/stages/$$stage.txt \
	    $(LAYPNR) -threads $(THREADS) -exit flow/stage_figures.tcl > $(REPORT_DIR)/stages/$$stage.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/stages/$$stage.log; exit 1; }; \
	  grep "^stage_figures:" $(REPORT_DIR)/stages/$$stage.log; \
	done

# Setup endpoints below CLASS_BELOW ns of each saved stage, by path class
CLASS_BELOW ?= 0.5

class-report:
	mkdir -p $(REPORT_DIR)/classes
	for stage in $(STAGE_ODBS); do \
	  env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) LAYER_PARASITICS_FILE=$(RC_IN_FORCE) RC_CORNER=slow \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb SDC_FILE=constraints/flow.sdc CLASS_FILE=$(REPORT_DIR)/classes/$(FLOW_VARIANT)_$$stage.txt \
	  CLASS_BELOW=$(CLASS_BELOW) $(LAYPNR) -threads $(THREADS) -exit flow/class_report.tcl > $(REPORT_DIR)/classes/$(FLOW_VARIANT)_$$stage.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/classes/$(FLOW_VARIANT)_$$stage.log; exit 1; }; \
	  echo "== $$stage"; cat $(REPORT_DIR)/classes/$(FLOW_VARIANT)_$$stage.txt; \
	done
