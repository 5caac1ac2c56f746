# ------------------------------------------------------------------------------
# faults.mk : simulator run of the low-power testbench
# ------------------------------------------------------------------------------
# Included by the top-level Makefile, and usable alone with make -f.

POPPY             ?= poppy
LP_BENCH_SRC      ?= build/lp/src
LP_BENCH_RUN      ?= workload
LP_BENCH_LOG      ?= build/faults/$(LP_BENCH_RUN).log
LP_BENCH_THREADS  ?= 1
LP_BENCH_KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The testbench of design.json, unless a further bench is named
LP_BENCH_TOP      ?=
LP_BENCH_FILES    ?=

LP_BENCH_MODELS = $(LP_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LP_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LP_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LP_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
LP_BENCH_DESIGN_FILES = $(if $(LP_BENCH_FILES),[],design["bench"]["files"])
LP_BENCH_JSON   = python3 -c 'import json; design = json.load(open("$(LP_BENCH_SRC)/design.json")); $(1)'

.PHONY: lp-bench-run

# One run of the testbench. The exit status goes to .status beside the log,
# and the text of every failed assertion or $$error to .failed, one a line in
# the order they came, so that the caller reads no simulator output.
lp-bench-run:
	@mkdir -p $(dir $(LP_BENCH_LOG))
	@test -f $(LP_BENCH_SRC)/design.json || { echo "lp-bench-run: no $(LP_BENCH_SRC)/design.json (make lp-source)"; exit 1; }
	@sources="$$($(call LP_BENCH_JSON,print(" ".join(design["files"] + $(LP_BENCH_DESIGN_FILES))))) $(LP_BENCH_FILES)"; \
	top="$(or $(LP_BENCH_TOP),$$($(call LP_BENCH_JSON,print(design["bench"]["top"]))))"; \
	period="$$($(call LP_BENCH_JSON,print(design["clocks"][0]["period_ns"])))"; \
	$(POPPY) sim --timescale 1ns/1ps --seed 1 -nospecify --threads $(LP_BENCH_THREADS) --top $$top \
	  $(LP_BENCH_MODELS) $$sources +test=$(LP_BENCH_RUN) +period_ns=$$period > $(LP_BENCH_LOG) 2>&1; \
	echo $$? > $(basename $(LP_BENCH_LOG)).status; \
	sed -n 's/^ERROR: [^ ]*:[0-9]*: //p' $(LP_BENCH_LOG) > $(basename $(LP_BENCH_LOG)).failed
