# ------------------------------------------------------------------------------
# lp_equivalence.mk : clock-gated RTL proved against ECO 4's RTL
# ------------------------------------------------------------------------------

# ==============================================================================
# Equivalence of the low-power RTL
# ==============================================================================

# Both copies are synthesized as for the flow and their netlists compared
# register by register. The clock gates of the low-power patch are read as
# enables, which is what they stand for; with scan_en held at 0 their test
# pins never open them. With two clocks the glitch and crossing rule is off.
LP_EQ_DIR        = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))/eqcheck-lp-rtl
GOLDEN_RTL      ?= $(ECO4_RTL)
CANDIDATE_RTL   ?= $(LP_RTL)
LP_EQ_GOLDEN     = $(BUILD_DIR)/synth-lp-golden
LP_EQ_CANDIDATE  = $(BUILD_DIR)/synth-lp-candidate
LP_EQ_BUDGET_S  ?= 1800

.PHONY: equivalence-lp-rtl
equivalence-lp-rtl:
	rm -rf $(LP_EQ_GOLDEN) $(LP_EQ_CANDIDATE) $(LP_EQ_DIR)
	$(call synthesize,$(LP_EQ_GOLDEN),$(GOLDEN_RTL))
	$(call synthesize,$(LP_EQ_CANDIDATE),$(CANDIDATE_RTL))
	mkdir -p $(LP_EQ_DIR)/in
	cp $(LP_EQ_GOLDEN)/$(TOP).v $(LP_EQ_DIR)/in/golden.v
	cp $(LP_EQ_CANDIDATE)/$(TOP).v $(LP_EQ_DIR)/in/candidate.v
	cp -r $(LP_EQ_CANDIDATE)/stages $(LP_EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(EQ_LIB)', '$(EQ_MACRO_LIB)']" \
	  "registers: paired" \
	  "clock_gates: as_enables" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(LP_EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(LP_EQ_DIR)/job.yaml
	cd $(LP_EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi
