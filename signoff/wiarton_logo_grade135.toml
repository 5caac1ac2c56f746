# ------------------------------------------------------------------------------
# wiarton_logo_grade135.toml : sign-off configuration of the 135 MHz speed grade
# ------------------------------------------------------------------------------

# The grade's limits repeat the specification's but for the clk_core period
# in mode func and the crossing bound. The function is the chip's: ECO 4's
# patched copy of the sources, with its testbench and model.
include = ["signoff/wiarton_logo_grade135.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.power.toml"]
design  = "build/eco4/src/design.json"

[vars]
variant = "grade135"

[files]
synth = "build/flow/synth-grade135/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# The release's constraint files; GRADE gives them the grade's clk_core
# period and crossing bound (constraints/clock_period.tcl).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "grade135" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "grade135" }

# ==============================================================================
# Power
# ==============================================================================

# The workload run, with clk_core at the grade's period
[power]
workload = "test=workload +period_ns=7.4074"
