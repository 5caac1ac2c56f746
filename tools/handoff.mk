# ------------------------------------------------------------------------------
# handoff.mk : command lines of the hand-off views and checks
# ------------------------------------------------------------------------------

HANDOFF_DIR     = build/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift
HANDOFF_LAYOUT  = $(ECO_RESULTS)/6_final
HANDOFF_SIGNOFF = $(SIGNOFF_DIR)

# The SRAM's fast view is characterized at -55 C
HANDOFF_MACRO_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
handoff_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
	$(PLATFORM)/lib/$(MACRO)_$(or $(HANDOFF_MACRO_CORNER_$(1)),$(1)).lib

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff-views handoff-checks

# ==============================================================================
# Views
# ==============================================================================

# Every view is written afresh from the routed block of the ECO variant.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT).gds
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_LAYOUT).odb
	ODB_FILE=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_layout.tcl $(call handoff_log,layout)

# The parasitics are sign-off's own, and they are taken only from a run
# whose recorded DEF is the one routed now.
HANDOFF_DEF_NAME = $(patsubst $(CURDIR)/%,%,$(HANDOFF_LAYOUT).def)

$(HANDOFF_WORK)/parasitics.txt: $(HANDOFF_LAYOUT).def
	digest=$$(sha256sum < $< | cut -c1-64); \
	grep -q "\"$(HANDOFF_DEF_NAME)\": *\"$$digest\"" $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "handoff: the last sign-off run judged another layout than $(HANDOFF_DEF_NAME); run make signoff"; exit 1; }; \
	echo "parasitics of the sign-off run on $(HANDOFF_DEF_NAME) (sha256 $$digest)," \
	  $$(grep -m1 -o '"verdict": *"[A-Z]*"' $(HANDOFF_SIGNOFF)/report.json) > $@
	cat $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/parasitics.txt
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	grep -v '^ *set_driving_cell' $< > $@

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_LAYOUT).odb $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/func_model.sdc
	env LIBERTY_FILES="$(call handoff_libs,$*)" ODB_FILE=$< SPEF_FILE=$(word 2,$^) \
	  SDC_FILE=$(word 3,$^) CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl $(call handoff_log,model_$*)

# Resolved at the slow corner, one mode a session
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_LAYOUT).odb $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef
	env LIBERTY_FILES="$(call handoff_libs,slow_1p08V_125C)" ODB_FILE=$(word 2,$^) SPEF_FILE=$(word 3,$^) \
	  SDC_FILE=$< OUTPUT_FILE=$@ \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl $(call handoff_log,sdc_$*)

# ==============================================================================
# Checks
# ==============================================================================

# The second session reads shift alone, because OpenSTA can't replace an
# input delay that has a reference pin.
HANDOFF_CHECK = env TOP=$(TOP) LIBERTY_FILES="$(call handoff_libs,slow_1p08V_125C)" \
	NETLIST_FILE=$(HANDOFF_DIR)/$(TOP).v TIMING_SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef

handoff-checks:
	mkdir -p $(HANDOFF_WORK)
	env TOP=$(TOP) DEF_FILE=$(HANDOFF_LAYOUT).def TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef LEF_FILE=$(HANDOFF_DIR)/$(TOP).lef \
	  openroad -no_splash -no_init -exit flow/handoff_check_lef.tcl $(call handoff_log,check_lef)
	grep "^handoff_check_lef:" $(HANDOFF_WORK)/check_lef.log
	$(HANDOFF_CHECK) VIEW_LIBERTY_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)" \
	  SPEF_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)" SDC_FILES=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	  sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl $(call handoff_log,check_func)
	$(HANDOFF_CHECK) VIEW_LIBERTY_FILES= SPEF_FILES= SDC_FILES=$(HANDOFF_DIR)/$(TOP)_shift.sdc \
	  sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl $(call handoff_log,check_shift)
	grep -h "^handoff_check:" $(HANDOFF_WORK)/check_func.log $(HANDOFF_WORK)/check_shift.log
	@if grep -E "^(Warning|Error)|\[(WARNING|ERROR)" $(HANDOFF_WORK)/check_*.log; then \
	  echo "handoff: a check session warned"; exit 1; fi
