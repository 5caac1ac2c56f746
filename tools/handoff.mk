# ------------------------------------------------------------------------------
# handoff.mk : command lines of the hand-off views and checks
# ------------------------------------------------------------------------------

HANDOFF_DIR     = build/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift
HANDOFF_LAYOUT  = $(ECO4_RESULTS)/6_final
HANDOFF_SIGNOFF = $(SIGNOFF_DIR)
HANDOFF_VERDICTS ?= PASS

# The name under which the sign-off report records the layout. Only a copy
# of a judged layout, read from elsewhere, needs it set.
HANDOFF_RECORDED_LAYOUT = $(patsubst $(CURDIR)/%,%,$(HANDOFF_LAYOUT))

# The SRAM's fast view is characterized at -55 C
HANDOFF_MACRO_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
handoff_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
	$(PLATFORM)/lib/$(MACRO)_$(or $(HANDOFF_MACRO_CORNER_$(1)),$(1)).lib

# A Liberty view is named TOP_MODE_CORNER
handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _physical.v _spares.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF_LIBERTY)

handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff-views handoff-checks

# ==============================================================================
# Views
# ==============================================================================

# Every view is written afresh from the layout of functional ECO 4.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)

# Every view is taken only from the layout and constraints that the last
# sign-off run judged, and only if that run passed.
HANDOFF_SOURCES = $(HANDOFF_RECORDED_LAYOUT).def $(HANDOFF_LAYOUT).def \
	$(HANDOFF_RECORDED_LAYOUT).gds $(HANDOFF_LAYOUT).gds \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc constraints/$(mode).sdc)

$(HANDOFF_WORK)/judged.txt: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).gds \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
	env REPORT_FILE=$< SOURCE_FILES="$(HANDOFF_SOURCES)" OUTPUT_FILE=$@ HANDOFF_VERDICTS="$(HANDOFF_VERDICTS)" \
	  tclsh flow/handoff_judged.tcl
	cat $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT).gds $(HANDOFF_WORK)/judged.txt
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v $(HANDOFF_DIR)/$(TOP)_spares.txt &: $(HANDOFF_LAYOUT).def $(HANDOFF_WORK)/judged.txt
	env LEF_FILES="$(LEF_FILES)" DEF_FILE=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_layout.tcl $(call handoff_log,layout)

# The parasitics are sign-off's own
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/judged.txt
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# The chip applies its own derates once, so the models carry none
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc $(HANDOFF_WORK)/judged.txt
	grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $< > $@

# One mode and corner a session: with several corners loaded, every view
# gets the slow corner's clock-to-output.
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_LAYOUT).def $(HANDOFF_WORK)/judged.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_model.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	env LEF_FILES="$(LEF_FILES)" LIBERTY_FILES="$(call handoff_libs,$(call handoff_corner,$*))" DEF_FILE=$< \
	  SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(call handoff_corner,$*).spef SDC_FILE=$(HANDOFF_WORK)/$(call handoff_mode,$*)_model.sdc \
	  LIBRARY_NAME=$(TOP)_$* OUTPUT_FILE=$@ \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl $(call handoff_log,model_$*)

# Resolved at the slow corner, one mode a session
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_LAYOUT).def $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef $(HANDOFF_WORK)/judged.txt
	env LEF_FILES="$(LEF_FILES)" LIBERTY_FILES="$(call handoff_libs,slow_1p08V_125C)" DEF_FILE=$(word 2,$^) \
	  SPEF_FILE=$(word 3,$^) SDC_FILE=$< OUTPUT_FILE=$@ \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl $(call handoff_log,sdc_$*)

# ==============================================================================
# Checks
# ==============================================================================

# The SPEF names the antenna diodes, so parasitics and constraints are read
# on the physical netlist. Each mode has a session of its own, because
# OpenSTA can't replace an input delay that has a reference pin, and
# because it takes Liberty cells of one name for corners of one another,
# which warns where their arcs differ.
HANDOFF_CHECK = env TOP=$(TOP) LIBERTY_FILES="$(call handoff_libs,slow_1p08V_125C)" DEF_FILE=$(HANDOFF_LAYOUT).def \
	CELL_LEF_FILES="$(filter-out %_tech.lef,$(LEF_FILES))" TIMING_SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef
HANDOFF_STA = sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Flat timing of the physical netlist, then the view of mode $(1) and corner
# $(2) against it
handoff_check_timing = \
	env TOP=$(TOP) LIBERTY_FILES="$(call handoff_libs,$(2))" NETLIST_FILE=$(HANDOFF_DIR)/$(TOP)_physical.v \
	  SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(2).spef SDC_FILE=$(HANDOFF_WORK)/$(1)_model.sdc SLACK_FILE=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
	  $(HANDOFF_STA) flow/handoff_check_timing.tcl $(call handoff_log,flat_$(1)_$(2)); \
	env TOP=$(TOP) VIEW_FILE=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib PORTS_FILE=$(HANDOFF_DIR)/$(TOP).v \
	  SDC_FILE=$(HANDOFF_WORK)/$(1)_model.sdc SLACK_FILE=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
	  $(HANDOFF_STA) flow/handoff_check_timing.tcl > $(HANDOFF_WORK)/check_timing_$(1)_$(2).log 2>&1; \
	grep "^handoff_check_timing:" $(HANDOFF_WORK)/check_timing_$(1)_$(2).log; \
	grep -q "^handoff_check_timing: .* passed$$" $(HANDOFF_WORK)/check_timing_$(1)_$(2).log || exit 1;

handoff-checks:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/check_*.log $(HANDOFF_WORK)/flat_*
	for file in $(HANDOFF_LAYOUT).def $(HANDOFF_DIR)/$(TOP).gds $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc); do \
	  grep -q "^$$(sha256sum < $$file | cut -c1-64)  " $(HANDOFF_WORK)/judged.txt \
	    || { echo "handoff: $$file is not what the sign-off run judged"; exit 1; }; \
	done
	env TOP=$(TOP) DEF_FILE=$(HANDOFF_LAYOUT).def LEF_FILES="$(LEF_FILES)" ABSTRACT_FILE=$(HANDOFF_DIR)/$(TOP).lef \
	  openroad -no_splash -no_init -exit flow/handoff_check_lef.tcl $(call handoff_log,check_lef)
	grep "^handoff_check_lef:" $(HANDOFF_WORK)/check_lef.log
	$(HANDOFF_CHECK) NETLIST_FILE=$(HANDOFF_DIR)/$(TOP).v PHYSICAL_CELLS=0 VIEW_LIBERTY_FILES= SPEF_FILES= SDC_FILES= \
	  $(HANDOFF_STA) flow/handoff_check.tcl $(call handoff_log,check_logical)
	$(HANDOFF_CHECK) NETLIST_FILE=$(HANDOFF_DIR)/$(TOP)_physical.v PHYSICAL_CELLS=1 \
	  VIEW_LIBERTY_FILES="$(filter $(HANDOFF_DIR)/$(TOP)_func_%,$(HANDOFF_LIBERTY))" \
	  SPEF_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)" SDC_FILES=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	  $(HANDOFF_STA) flow/handoff_check.tcl $(call handoff_log,check_func)
	$(HANDOFF_CHECK) NETLIST_FILE=$(HANDOFF_DIR)/$(TOP)_physical.v PHYSICAL_CELLS=1 \
	  VIEW_LIBERTY_FILES="$(filter $(HANDOFF_DIR)/$(TOP)_shift_%,$(HANDOFF_LIBERTY))" \
	  SPEF_FILES= SDC_FILES=$(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_STA) flow/handoff_check.tcl $(call handoff_log,check_shift)
	grep -h "^handoff_check:" $(HANDOFF_WORK)/check_logical.log $(HANDOFF_WORK)/check_func.log $(HANDOFF_WORK)/check_shift.log
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_timing,$(mode),$(corner))))
	@if grep -E "^(Warning|Error)|\[(WARNING|ERROR)" $(HANDOFF_WORK)/check_*.log $(HANDOFF_WORK)/flat_*.log; then \
	  echo "handoff: a check session warned"; exit 1; fi
