# ------------------------------------------------------------------------------
# wiarton_logo_lp.toml : sign-off configuration of the low-power layout
# ------------------------------------------------------------------------------

# The chip's function (ECO 2's patched copy of the sources) with the clock
# gates of eco/lp.patch, at the limits of the next mask set (the
# specification's, with the outline's ceiling and the power budget as goals)
# and the specification's modes.
include = ["signoff/wiarton_logo_lp.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.modes.toml"]
design  = "build/lp/src/design.json"

[vars]
variant = "lp_eco"

[files]
synth = "build/flow/synth-lp/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

# ==============================================================================
# Further bench
# ==============================================================================

# A frame of 4,800 blocks, whose progress counts reach their upper half
[[extra_bench]]
top      = "lp_large_frame_tb"
files    = ["build/lp/src/model/logo_model.sv", "tests/lp_large_frame_tb.sv"]
plusargs = ["+test=large_frame"]
