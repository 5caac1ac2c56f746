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
STAMP_DIR     = $(BUILD_DIR)/stamps/$(FLOW_VARIANT)

# The product whose clk_core period the constraints take (empty: the
# release); synthesis and the layout read it from the environment.
GRADE        ?=
export GRADE

.PHONY: synth floorplan place equivalence early check-floorplan ci-flow ci ci-function signoff layout-picture layout-picture-grade135 layout-picture-lp router-use power-breakdown FORCE
.DELETE_ON_ERROR:

# The sign-off run of the layout that the chip takes, which the hand-off
# views are taken from: ECO 4's
SIGNOFF_DIR   = build/signoff/$(TOP)_eco4

# Functional ECO 1: a patch of the RTL and testbench, applied to a copy
ECO1_DIR   = build/eco1
ECO1_SRC   = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch

# Metal-only ECO 2: a further patch, applied after ECO 1's to a copy
ECO2_DIR   = build/eco2
ECO2_SRC   = $(ECO2_DIR)/src
ECO2_PATCH = eco/eco2.patch

# Functional ECO 3: a further patch, applied after ECO 2's to a copy and
# laid out by a new run of the release flow
ECO3_DIR   = build/eco3
ECO3_SRC   = $(ECO3_DIR)/src
ECO3_PATCH = eco/eco3.patch
ECO3_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))')

ECO3_VARIANT = eco3
ECO3_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO3_VARIANT)_eco

# Functional ECO 4: a further patch, applied after ECO 3's to a copy and
# laid out by a new run of the release flow
ECO4_DIR   = build/eco4
ECO4_SRC   = $(ECO4_DIR)/src
ECO4_PATCH = eco/eco4.patch
ECO4_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_SRC)/design.json"))["files"]))')

# Its layout, a variant of the release flow with the ECO stage after it;
# set here, because the included hand-off rules name it as a prerequisite
ECO4_VARIANT = eco4
ECO4_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO4_VARIANT)_eco

include tools/tools.mk
include scripts/signoff_scripts.mk
include tools/handoff.mk
include tools/power.mk
include tools/lp_equivalence.mk
include tools/faults.mk
include tools/area.mk

# ==============================================================================
# Content stamps
# ==============================================================================

# Each stage is redone when the content of what it reads changes, not its
# date. A stamp lists the hash of every input and of the stage before it.
# When it changes, the stage's results are deleted, so that the flow builds
# them and every later stage again. When it does not, they are touched,
# because the flow itself compares the dates of hook scripts.
FLOW_LOGS_DIR = $(subst /results/,/logs/,$(FLOW_RESULTS))

STAGE_INPUTS_synth     = $(RTL) design.json constraints/flow.sdc setup/synthesis_dont_use.txt tools/synth.tcl \
	flow/config.mk
STAGE_INPUTS_floorplan = flow/config.mk flow/outline_slot.mk constraints/flow.sdc setup/dont_use.txt setup/fill_cells.txt \
	setup/clock_tree_cells.txt setup/scan_pairs.txt setup/tracks.tcl flow/fastroute.tcl flow/pins.tcl \
	flow/geometry.tcl flow/scan.tcl flow/scan_swap.tcl flow/sram_outputs.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl \
	flow/check_supplies.tcl flow/bus_stages.tcl flow/rc_table.tcl flow/rc_corners.tcl
STAGE_INPUTS_place     = flow/scan_stitch.tcl flow/spares.tcl flow/placed.tcl
STAGE_INPUTS_cts       = flow/post_cts.tcl flow/sram_clock.tcl flow/stage_lead.tcl flow/stage_clock.tcl flow/macro_antennas.tcl
STAGE_INPUTS_grt       = flow/macro_antennas.tcl flow/grt_antennas.tcl
STAGE_INPUTS_route     = flow/drt_antennas.tcl
STAGE_INPUTS_final     =
STAGE_INPUTS_eco       = tools/eco.tcl

# Stage, the stage before it, and the prefixes of its results; the ECO
# writes to a variant of its own. The flow's database of the netlist
# (1_synth) goes with the floorplan, because make is told that the netlist
# itself never changes (-o).
STAGES = floorplan:synth:1_synth,2_ place:floorplan:3_ cts:place:4_ grt:cts:5_1_ route:grt:5_2_,5_3_,5_route \
	final:route:6_ eco:final:../$(ECO_VARIANT)/6_

# The ECO's settings, from flow/config.mk where the flow has them
config_value = $(shell sed -n 's/^export $(1) *:\?= *//p' flow/config.mk)
ECO_SETTINGS = FILL_CELLS="$(shell grep -v '^\#' setup/fill_cells.txt)" DONT_USE_CELLS="$(shell grep -v '^\#' setup/dont_use.txt)" \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	ECO_SETUP_MARGIN=$(call config_value,ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(call config_value,ECO_HOLD_MARGIN) \
	ECO_LIMIT_MARGIN=$(call config_value,ECO_LIMIT_MARGIN)

$(STAMP_DIR)/synth.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAGE_INPUTS_synth) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

# The netlist counts by content too, so the flow's copy keeps its date when
# synthesis writes the same netlist again.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@stage=$*; entry=$$(printf '%s\n' $(STAGES) | grep "^$$stage:"); \
	before=$$(echo $$entry | cut -d: -f2); prefixes=$$(echo $$entry | cut -d: -f3 | tr , ' '); \
	{ cat $(STAMP_DIR)/$$before.sha; [ $$stage != floorplan ] || sha256sum $(SYNTH_NETLIST); \
	  $(if $(strip $(STAGE_INPUTS_$*)),sha256sum $(STAGE_INPUTS_$*);) } > $@.new; \
	if cmp -s $@.new $@; then \
	  rm $@.new; for prefix in $$prefixes; do touch -c $(FLOW_RESULTS)/$$prefix* $(FLOW_LOGS_DIR)/$$prefix*; done; \
	else \
	  for prefix in $$prefixes; do rm -f $(FLOW_RESULTS)/$$prefix* $(FLOW_LOGS_DIR)/$$prefix*; done; \
	  mv $@.new $@; echo "$$stage: inputs changed, its results are built again"; \
	fi

stamp-%:
	@$(MAKE) --no-print-directory $(STAMP_DIR)/synth.sha
	@for stage in $$(printf '%s\n' $(STAGES) | cut -d: -f1); do \
	  $(MAKE) --no-print-directory $(STAMP_DIR)/$$stage.sha || exit 1; \
	  [ $$stage != $* ] || break; \
	done

FORCE:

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

# The constraint checks read the variant's SPARE_FLOP_CLOCK from the
# environment.
flow-place-checks: export SPARE_FLOP_CLOCK = $(call flow_setting,SPARE_FLOP_CLOCK)

# Settings that an outline of its own changes, as the variant reads them
OUTLINE_SETTING_NAMES = BUS_PLAN OUTLINE_AREA_MAX FLOORPLAN_UTILIZATION_TARGET STRIP_WELL_GAP

check-floorplan:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	FLOORPLAN_UTILIZATION=$(REPORT_DIR)/utilization_floorplan.txt \
	$(FLOW_SETTINGS) SPARE_FLOP_CLOCK="$(SPARE_FLOP_CLOCK)" $(foreach name,$(OUTLINE_SETTING_NAMES),$(name)="$(call flow_setting,$(name))") \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(REPORT_DIR)/check_floorplan.log | grep -E "^(PASS|FAIL)|check_floorplan|Error"
	grep -q "check_floorplan: all checks passed" $(REPORT_DIR)/check_floorplan.log

equivalence: equivalence-proof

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
	for target in synth floorplan place check-floorplan equivalence early; do \
	  echo "== make $$target"; \
	  $(MAKE) --no-print-directory $$target || exit 1; \
	done; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# ==============================================================================
# Continuous integration: testbench, coverage and mutants, then the flow
# ==============================================================================

# The released RTL and testbench, then ECO 4's patched copy, which the
# chip's layout takes, then the low-power copy, whose coverage and mutants
# make signoff judges
ci-function: eco4-source lp-source
	mkdir -p build
	for config in $(TOP) $(TOP)_eco4; do \
	  signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out build/ci-function-$$config \
	    2>&1 | tee build/ci-function-$$config.log | tail -20; \
	  grep -q "SIGNOFF PARTIAL" build/ci-function-$$config.log || exit 1; \
	done
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench --out build/ci-function-$(TOP)_lp \
	  2>&1 | tee build/ci-function-$(TOP)_lp.log | tail -20
	grep -q "SIGNOFF PARTIAL" build/ci-function-$(TOP)_lp.log

ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-flow

# ==============================================================================
# Sign-off: every stage to the merged GDS, the sign-off command, own checks
# ==============================================================================

SIGNOFF_FLAGS ?=

# Every layout that this commit builds, the release's, ECO 4's, the speed
# grade's and the low-power layout's, is judged by the sign-off command and
# the own checks. Every check runs even if one fails, so that all figures
# are current; the target fails if any does. The layouts of ECO 1, ECO 2
# and ECO 3 are built and judged at the commits that the README names.
signoff:
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory flow-eco4
	$(MAKE) --no-print-directory flow-grade135
	$(MAKE) --no-print-directory flow-lp
	python3 flow/power_sources.py --def $(ECO_RESULTS)/6_final.def --config signoff/$(TOP).power.toml
	python3 flow/power_sources.py --def $(LP_RESULTS)/6_final.def --config signoff/$(TOP)_lp.power.toml
	@mkdir -p $(REPORT_DIR); status=0; \
	for config in $(TOP) $(TOP)_eco4 $(TOP)_grade135 $(TOP)_lp; do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out build/signoff/$$config \
	    > $(REPORT_DIR)/signoff_$$config.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|N/A|OPEN)|SIGNOFF" $(REPORT_DIR)/signoff_$$config.log; \
	done; \
	$(MAKE) --no-print-directory own-signoff SIGNOFF_OUT=build/signoff/$(TOP) \
	  SCAN_ODB=$(ECO_RESULTS)/6_final.odb ROUTED_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory own-signoff-eco4 || status=1; \
	$(MAKE) --no-print-directory equivalence-eco4 || status=1; \
	$(MAKE) --no-print-directory own-signoff-grade135 || status=1; \
	$(MAKE) --no-print-directory equivalence-grade135 || status=1; \
	$(MAKE) --no-print-directory own-signoff-lp || status=1; \
	$(MAKE) --no-print-directory equivalence-lp || status=1; \
	$(MAKE) --no-print-directory equivalence-lp-rtl || status=1; \
	exit $$status

# Own checks of the ECO layouts, which make signoff ran at the commit that
# the README names. Targets of their own, so that the patched copy's file
# list is read after the ECO has made it.
ECO_OWN_CHECKS = scan-sim xprop-sim slack-compare clock-report

own-signoff-eco1:
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_DIR=build/own-eco1 \
	  SIGNOFF_OUT=build/signoff/$(TOP)_eco1 SCAN_ODB=$(ECO1_RESULTS)/6_final.odb ROUTED_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_REPORT=$(ECO1_SCAN)/chains.rpt XPROP_RTL="$(ECO1_RTL)" REMOVED_CELLS=$(ECO1_RESULTS)/6_0_removed.txt

own-signoff-eco2:
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_DIR=build/own-eco2 \
	  SIGNOFF_OUT=build/signoff/$(TOP)_eco2 SCAN_ODB=$(ECO2_RESULTS)/6_final.odb ROUTED_ODB=$(ECO2_RESULTS)/6_final.odb \
	  SCAN_REPORT=$(ECO2_WORK)/chains.rpt XPROP_RTL="$(ECO2_RTL)" REMOVED_CELLS=$(ECO1_RESULTS)/6_0_removed.txt

# ==============================================================================
# Functional ECO 1: sources
# ==============================================================================

# The released RTL and testbench stay as they are; the ECO's design.json
# names the patched copies. The flow of the ECO is in tools/tools.mk.
.PHONY: eco1-source flow-eco1 equivalence-eco1 own-signoff-eco1
eco1-source:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/design_paths.py --design $(ECO1_SRC)/design.json --prefix $(ECO1_SRC)

# ==============================================================================
# Metal-only ECO 2: sources
# ==============================================================================

.PHONY: eco2-source flow-eco2 equivalence-eco2 own-signoff-eco2
eco2-source:
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model design.json $(ECO2_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	python3 eco/design_paths.py --design $(ECO2_SRC)/design.json --prefix $(ECO2_SRC)

# ==============================================================================
# Functional ECO 3: sources and layout
# ==============================================================================

# ECO 2's patched copy with a further patch of the RTL, testbench and
# model, through the release flow and its settings as variant eco3 (spare
# cells and the ECO stage included), in the release's outline and pins.
# ECO 4 replaces its layout, which make signoff no longer builds.
.PHONY: eco3-source flow-eco3 equivalence-eco3 own-signoff-eco3
ECO3_SETTINGS = FLOW_VARIANT=$(ECO3_VARIANT) ECO_VARIANT=$(ECO3_VARIANT)_eco SYNTH_DIR=$(BUILD_DIR)/synth-eco3 \
	RTL="$(ECO3_RTL)"
ECO3_STAGE   ?= eco

eco3-source:
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb model design.json $(ECO3_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	python3 eco/design_paths.py --design $(ECO3_SRC)/design.json --prefix $(ECO3_SRC)

flow-eco3: eco3-source
	$(MAKE) --no-print-directory flow-$(ECO3_STAGE) $(ECO3_SETTINGS)

# Own checks of ECO 3's layout, the release's set but the RC table's
# settling and correlation, which the release layout alone carries, with
# the floorplan check
ECO3_OWN_CHECKS = scan-sim xprop-sim slack-compare clock-report-cts clock-report
ECO3_REPORTS    = $(BUILD_DIR)/reports/$(ECO3_VARIANT)

own-signoff-eco3:
	@status=0; \
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(ECO3_OWN_CHECKS)" OWN_DIR=build/own-eco3 \
	  FLOW_VARIANT=$(ECO3_VARIANT) SIGNOFF_OUT=build/signoff/$(TOP)_eco3 XPROP_RTL="$(ECO3_RTL)" \
	  SCAN_ODB=$(ECO3_RESULTS)/6_final.odb ROUTED_ODB=$(ECO3_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory floorplan check-floorplan $(ECO3_SETTINGS) REPORT_DIR=$(ECO3_REPORTS) || status=1; \
	exit $$status

# ==============================================================================
# Functional ECO 4: sources and layout
# ==============================================================================

# ECO 3's patched copy with a further patch of the RTL, testbench and
# model, laid out as ECO 3's was (variant eco4)
.PHONY: eco4-source flow-eco4 equivalence-eco4 own-signoff-eco4
ECO4_SETTINGS = FLOW_VARIANT=$(ECO4_VARIANT) ECO_VARIANT=$(ECO4_VARIANT)_eco SYNTH_DIR=$(BUILD_DIR)/synth-eco4 \
	RTL="$(ECO4_RTL)"
ECO4_STAGE   ?= eco

eco4-source:
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl tb model design.json $(ECO4_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO3_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO4_PATCH)
	python3 eco/design_paths.py --design $(ECO4_SRC)/design.json --prefix $(ECO4_SRC)

flow-eco4: eco4-source
	$(MAKE) --no-print-directory flow-$(ECO4_STAGE) $(ECO4_SETTINGS)

# Own checks of ECO 4's layout, as of ECO 3's
ECO4_REPORTS = $(BUILD_DIR)/reports/$(ECO4_VARIANT)

own-signoff-eco4:
	@status=0; \
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(ECO3_OWN_CHECKS)" OWN_DIR=build/own-eco4 \
	  FLOW_VARIANT=$(ECO4_VARIANT) SIGNOFF_OUT=build/signoff/$(TOP)_eco4 XPROP_RTL="$(ECO4_RTL)" \
	  SCAN_ODB=$(ECO4_RESULTS)/6_final.odb ROUTED_ODB=$(ECO4_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory floorplan check-floorplan $(ECO4_SETTINGS) REPORT_DIR=$(ECO4_REPORTS) || status=1; \
	exit $$status

# ==============================================================================
# Speed grade: clk_core at 135 MHz
# ==============================================================================

# The chip's function (ECO 4's patched copy of the sources, NUM_OFFSETS = 5)
# through the release flow, spare cells included, as a layout of its own in
# the same outline: synthesis in a folder of its own, the flow as variant
# grade135, and clk_core at the grade's period (GRADE picks it in
# constraints/clock_period.tcl; flow/config.mk holds the grade's settings).
GRADE135_VARIANT  = grade135
GRADE135_SETTINGS = FLOW_VARIANT=$(GRADE135_VARIANT) GRADE=grade135 SYNTH_DIR=$(BUILD_DIR)/synth-grade135 \
	RTL="$(ECO4_RTL)"
GRADE135_STAGE   ?= final

.PHONY: flow-grade135 own-signoff-grade135 spare-clocks
flow-grade135: eco4-source
	$(MAKE) --no-print-directory flow-$(GRADE135_STAGE) $(GRADE135_SETTINGS)

# Own checks of the grade's layout: scan shift, four-state simulation of its
# RTL, slack comparison and clock reports against the grade's own plan
# (doc/physical.rst, speed grade), the floorplan check and the query of the
# spare flops' leaves
GRADE135_OWN_CHECKS = scan-sim xprop-sim slack-compare clock-report-cts clock-report
GRADE135_REPORTS    = $(BUILD_DIR)/reports/$(GRADE135_VARIANT)

own-signoff-grade135:
	@status=0; \
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(GRADE135_OWN_CHECKS)" OWN_DIR=build/own-grade135 \
	  FLOW_VARIANT=$(GRADE135_VARIANT) GRADE=grade135 SIGNOFF_OUT=build/signoff/$(TOP)_grade135 \
	  XPROP_RTL="$(ECO4_RTL)" PLAN_SECTION=11.3 CLOCK_SRAM_OFFSET_MAX=0.9 || status=1; \
	$(MAKE) --no-print-directory floorplan check-floorplan $(GRADE135_SETTINGS) REPORT_DIR=$(GRADE135_REPORTS) || status=1; \
	mkdir -p $(GRADE135_REPORTS); \
	$(MAKE) --no-print-directory spare-clocks FLOW_VARIANT=$(GRADE135_VARIANT) GRADE=grade135 REPORT_DIR=$(GRADE135_REPORTS) \
	  > $(GRADE135_REPORTS)/spare_clocks.txt 2>&1 || status=1; \
	grep "^spare_clocks \(PASS\|FAIL\)\|^spare-clocks:" $(GRADE135_REPORTS)/spare_clocks.txt; \
	exit $$status

# ==============================================================================
# Low-power layout: the chip's function at 118.8 MHz in new masks
# ==============================================================================

# ECO 4's patched copy with a further RTL patch of clock gates, through the
# release flow with the power settings of flow/config.mk (variant lp), in
# the next mask set's outline (flow/outline_slot.mk)
LP_DIR      = build/lp
LP_SRC      = $(LP_DIR)/src
LP_PATCH    = eco/lp.patch
LP_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')
LP_VARIANT  = lp
LP_RESULTS  = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(LP_VARIANT)_eco
LP_SETTINGS = FLOW_VARIANT=$(LP_VARIANT) ECO_VARIANT=$(LP_VARIANT)_eco SYNTH_DIR=$(BUILD_DIR)/synth-lp RTL="$(LP_RTL)"
LP_STAGE   ?= eco

.PHONY: lp-source flow-lp own-signoff-lp
lp-source:
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb model design.json $(LP_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(ECO2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(ECO3_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(ECO4_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH)
	python3 eco/design_paths.py --design $(LP_SRC)/design.json --prefix $(LP_SRC)

flow-lp: lp-source
	$(MAKE) --no-print-directory flow-$(LP_STAGE) $(LP_SETTINGS)

# Own checks of the low-power layout, on its routed and repaired database,
# against its own stage margins and the grade's SRAM offset bound
# (doc/physical.rst, low-power layout), with the floorplan check
LP_OWN_CHECKS = scan-sim xprop-sim slack-compare clock-report-cts clock-report
LP_REPORTS    = $(BUILD_DIR)/reports/$(LP_VARIANT)

own-signoff-lp:
	@status=0; \
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(LP_OWN_CHECKS)" OWN_DIR=build/own-lp \
	  FLOW_VARIANT=$(LP_VARIANT) SIGNOFF_OUT=build/signoff/$(TOP)_lp XPROP_RTL="$(LP_RTL)" \
	  SCAN_ODB=$(LP_RESULTS)/6_final.odb ROUTED_ODB=$(LP_RESULTS)/6_final.odb PLAN_SECTION=12.4 \
	  CLOCK_SRAM_OFFSET_MAX=0.9 || status=1; \
	$(MAKE) --no-print-directory floorplan check-floorplan $(LP_SETTINGS) REPORT_DIR=$(LP_REPORTS) || status=1; \
	exit $$status

# Each clock-gate assertion of eco/lp.patch on a copy of the low-power RTL
# whose enable misses a term (tests/faults), with the clean copy's runs
.PHONY: assertion-faults
assertion-faults: lp-source
	python3 tests/assertion_faults.py --out build/faults tests/faults/lp_gate_*.patch

# Spare flops on the tree (SPARE_FLOP_CLOCK sink): each one's leaf, clock
# arrival and the free leaves near it, on the tree stage with the placement
# estimate and on the final layout with the flow's own extraction, which
# also gives the clock power. Leaves near a group lie within
# SPARE_LEAF_RADIUS um of its flop.
SPARE_CLOCK_ODBS  ?= 4_cts 6_final
SPARE_LEAF_RADIUS ?= 100

spare-clocks:
	@mkdir -p $(REPORT_DIR)/spare_clocks
	@status=0; for stage in $(SPARE_CLOCK_ODBS); do \
	  spef=$(FLOW_RESULTS)/$$stage.spef; \
	  if [ $$stage = 6_final ] && [ ! $$spef -nt $(FLOW_RESULTS)/$$stage.odb ]; then \
	    echo "spare-clocks: no extraction $$spef newer than $$stage.odb"; status=1; continue; fi; \
	  $(call own_layout,scripts/spare_clocks.tcl,LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(FLOW_RESULTS)/$$stage.odb \
	    SDC_FILE=$(FUNC_SDC) $$([ $$stage = 6_final ] && echo SPEF_FILE=$$spef || echo RC_FILE=$(TIMING_RC_FILE) RC_CORNER=slow) \
	    CLOCK_TREE_CELLS=setup/clock_tree_cells.txt LEAF_FANOUT_MAX=$(call config_value,CTS_CLUSTER_SIZE) \
	    SPARE_LEAF_RADIUS=$(SPARE_LEAF_RADIUS),$(REPORT_DIR)/spare_clocks/$(FLOW_VARIANT)_$$stage.log) || status=1; \
	  grep "^spare_clocks" $(REPORT_DIR)/spare_clocks/$(FLOW_VARIANT)_$$stage.log \
	    || echo "spare-clocks: $$stage ended without a verdict"; \
	  grep -q "^spare_clocks PASS" $(REPORT_DIR)/spare_clocks/$(FLOW_VARIANT)_$$stage.log || status=1; \
	done; exit $$status

# ==============================================================================
# Power by unit and class from a sign-off run
# ==============================================================================

# Reads the sign-off run's per-instance power, flat netlist and workload
# activity (runs/power-recovery.rst)
POWER_SIGNOFF ?= build/signoff/$(TOP)_lp

power-breakdown:
	mkdir -p $(REPORT_DIR)
	python3 scripts/power_breakdown.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --netlist $(POWER_SIGNOFF)/layout/final.v --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --csv $(REPORT_DIR)/power_$(notdir $(POWER_SIGNOFF)).csv > $(REPORT_DIR)/power_$(notdir $(POWER_SIGNOFF)).rst
	sed -n '1,/^total/p' $(REPORT_DIR)/power_$(notdir $(POWER_SIGNOFF)).rst

# ==============================================================================
# Track fill of the routed block, from which the global route's capacity is set
# ==============================================================================

router-use:
	mkdir -p $(REPORT_DIR)
	python3 scripts/router_use.py --def $(ECO_RESULTS)/6_final.def --lef $(LEF_FILES) \
	  --csv $(REPORT_DIR)/router_use.csv | tee $(REPORT_DIR)/router_use.txt

# ==============================================================================
# Picture of the layout that the chip takes
# ==============================================================================

PICTURE_DEF  ?= $(ECO4_RESULTS)/6_final.def
PICTURE_NAME ?= layout

layout-picture:
	mkdir -p $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PICTURE_DEF) \
	IMAGE_FILE=$(REPORT_DIR)/$(PICTURE_NAME).png openroad -exit -no_init flow/layout_picture.tcl \
	  > $(REPORT_DIR)/$(PICTURE_NAME)_picture.log 2>&1 || { tail $(REPORT_DIR)/$(PICTURE_NAME)_picture.log; exit 1; }
	convert $(REPORT_DIR)/$(PICTURE_NAME).png -colors 64 PNG8:doc/$(PICTURE_NAME).png

# The speed grade's layout, beside the chip's
layout-picture-grade135:
	$(MAKE) --no-print-directory layout-picture PICTURE_NAME=layout-grade135 \
	  PICTURE_DEF=$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(GRADE135_VARIANT)/6_final.def

# The low-power layout's
layout-picture-lp:
	$(MAKE) --no-print-directory layout-picture PICTURE_NAME=layout-lp PICTURE_DEF=$(LP_RESULTS)/6_final.def

# ==============================================================================
# Hand-off views of the routed block
# ==============================================================================

# The views take the layout as sign-off judged it: the flow is not run
# again, since its GDS merge would write a new file with a new digest.
.PHONY: handoff handoff-grade135 handoff-lp
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks

# The speed grade's views, from its layout as its sign-off run judged it
GRADE135_HANDOFF = GRADE=grade135 HANDOFF_DIR=build/handoff-grade135 \
	HANDOFF_LAYOUT=$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(GRADE135_VARIANT)/6_final \
	HANDOFF_SIGNOFF=build/signoff/$(TOP)_grade135

handoff-grade135:
	$(MAKE) --no-print-directory handoff-views $(GRADE135_HANDOFF)
	$(MAKE) --no-print-directory handoff-checks $(GRADE135_HANDOFF)

# The low-power layout's views, also from a sign-off run that is open on
# its pending items alone
LP_HANDOFF = HANDOFF_DIR=build/handoff-lp HANDOFF_LAYOUT=$(LP_RESULTS)/6_final \
	HANDOFF_SIGNOFF=build/signoff/$(TOP)_lp HANDOFF_VERDICTS="PASS OPEN"

handoff-lp:
	$(MAKE) --no-print-directory handoff-views $(LP_HANDOFF)
	$(MAKE) --no-print-directory handoff-checks $(LP_HANDOFF)
