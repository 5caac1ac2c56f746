# ------------------------------------------------------------------------------
# own_checks.mk : simulator and layout commands of the own checks
# ------------------------------------------------------------------------------
# Included by scripts/signoff_scripts.mk, whose recipes expand these with
# $(call ...) and judge their logs. OWN_THREADS is set there.

POPPY  ?= poppy
LAYPNR ?= $(shell command -v laypnr)

# ==============================================================================
# Simulation
# ==============================================================================

# $(1) top, $(2) sources and options, $(3) log. The exit status is written
# beside the log, so that the caller judges the status and the log together.
own_simulate = $(POPPY) sim --timescale 1ns/1ps --seed 1 -nospecify --threads $(OWN_THREADS) \
	--top $(1) $(2) > $(3) 2>&1; echo $$? > $(basename $(3)).status

# RTL assertions are dropped: before the first reset they fire on the unknown
# state, which is the start this run is meant to have. The testbench runs
# them.
own_simulate_xprop = $(call own_simulate,$(1),--no-assert $(2),$(3))

# ==============================================================================
# Layout sessions
# ==============================================================================

# $(1) script, $(2) its environment as NAME=value words, $(3) log
own_layout = env $(2) $(LAYPNR) -threads $(OWN_THREADS) -exit $(1) > $(3) 2>&1
