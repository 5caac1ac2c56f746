# ------------------------------------------------------------------------------
# power.mk : workload activity and power estimate of a layout stage
# ------------------------------------------------------------------------------

POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)

POWER_DIR        ?= build/power
DESIGN_JSON      ?= build/eco4/src/design.json
ACTIVITY_NETLIST ?= $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/eco4_eco/6_final.v
ACTIVITY_FILE    ?= $(POWER_DIR)/activity.tcl
POWER_ODB        ?= $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/eco4_eco/6_final.odb
POWER_NAME        = $(notdir $(patsubst %/,%,$(dir $(POWER_ODB))))_$(basename $(notdir $(POWER_ODB)))
POWER_OUT        ?= $(POWER_DIR)/$(POWER_NAME)

# The flow's extraction of a final stage, where there is one
POWER_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(POWER_ODB))),$(wildcard $(POWER_ODB:.odb=.spef)))

.PHONY: activity power-estimate

# ==============================================================================
# Workload activity
# ==============================================================================

# The testbench instantiates the block as dut. Only the block is dumped,
# with its arrays, since synthesis names array registers by element.
POWER_JSON    = python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); $(1)'
POWER_SOURCES = $(shell $(call POWER_JSON,print(" ".join(design["files"] + design["bench"]["files"]))))
POWER_BENCH   = $(shell $(call POWER_JSON,print(design["bench"]["top"])))
POWER_PERIOD  = $(shell $(call POWER_JSON,print([clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0])))
POWER_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS  = $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_KIT)/sg13g2_sram/verilog/$(MACRO).v
POWER_VCD     = $(abspath $(POWER_DIR))/workload.vcd

activity:
	mkdir -p $(POWER_DIR)
	test -f $(ACTIVITY_NETLIST) || { echo "activity: no netlist $(ACTIVITY_NETLIST)"; exit 1; }
	printf 'module power_dump;\n  initial begin\n    $$dumpfile("%s");\n    $$dumpvars(0, %s.dut);\n  end\nendmodule\n' \
	  $(POWER_VCD) $(POWER_BENCH) > $(POWER_DIR)/power_dump.sv
	rm -f $(POWER_VCD)
	$(POPPY) sim --timescale 1ns/1ps --seed 1 -nospecify --threads $(THREADS) --top $(POWER_BENCH) --top power_dump \
	  $(addprefix -I,$(sort $(dir $(POWER_SOURCES)))) $(POWER_MODELS) $(POWER_SOURCES) $(POWER_DIR)/power_dump.sv \
	  +test=workload +period_ns=$(POWER_PERIOD) +vcd_arrays > $(POWER_DIR)/workload.log 2>&1 \
	  && grep -q "BENCH PASS" $(POWER_DIR)/workload.log \
	  || { tail -20 $(POWER_DIR)/workload.log; rm -f $(POWER_VCD); echo "activity: the workload run failed"; exit 1; }
	OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/activity.py --vcd $(POWER_VCD) \
	  --scope $(POWER_BENCH).dut --netlist $(ACTIVITY_NETLIST) --out $(ACTIVITY_FILE).new \
	  || { rm -f $(POWER_VCD) $(ACTIVITY_FILE).new; exit 1; }
	mv $(ACTIVITY_FILE).new $(ACTIVITY_FILE)
	rm -f $(POWER_VCD)

# ==============================================================================
# Power estimate of a stage
# ==============================================================================

power-estimate:
	mkdir -p $(POWER_OUT)
	test -f $(POWER_ODB) || { echo "power-estimate: no layout $(POWER_ODB)"; exit 1; }
	test -f $(ACTIVITY_FILE) || { echo "power-estimate: no activity $(ACTIVITY_FILE) (make activity)"; exit 1; }
	rm -f $(POWER_OUT)/instances.tsv
	env PLATFORM_DIR=$(PLATFORM) MACRO_NAME=$(MACRO) ODB_FILE=$(POWER_ODB) SDC_FILE=constraints/func.sdc \
	  ACTIVITY_FILE=$(ACTIVITY_FILE) POWER_DIR=$(POWER_OUT) SPEF_FILE=$(POWER_SPEF) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/power_estimate.tcl > $(POWER_OUT)/estimate.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/estimate.log; exit 1; }
	grep "^power_estimate:" $(POWER_OUT)/estimate.log
	python3 scripts/power_breakdown.py --power $(POWER_OUT)/instances.tsv --netlist $(POWER_OUT)/netlist.v \
	  --activity $(POWER_OUT)/activity.tcl --csv $(POWER_OUT)/classes.csv > $(POWER_OUT)/breakdown.rst
	sed -n '1,/^total/p' $(POWER_OUT)/breakdown.rst
