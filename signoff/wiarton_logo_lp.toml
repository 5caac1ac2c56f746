# ------------------------------------------------------------------------------
# wiarton_logo_lp.toml : sign-off configuration of the low-power layout
# ------------------------------------------------------------------------------

# The chip's function (ECO 2's patched copy of the sources) with the clock
# gates of eco/lp.patch, at the specification's limits and modes.
include = ["signoff/wiarton_logo.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.modes.toml"]
design  = "build/lp/src/design.json"

[vars]
variant = "lp_eco"

[files]
synth = "build/flow/synth-lp/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

# ==============================================================================
# Power budget
# ==============================================================================

# The block's power budget for the chip's next mask set, 10% below the
# ECO 2 layout's 53.2 mW on the workload
[[goal]]
figure = "power_mw"
max    = 47.8
