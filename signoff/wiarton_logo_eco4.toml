# ------------------------------------------------------------------------------
# wiarton_logo_eco4.toml : sign-off configuration of functional ECO 4
# ------------------------------------------------------------------------------

include = ["signoff/wiarton_logo.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.power.toml", "signoff/wiarton_logo.modes.toml"]
design  = "build/eco4/src/design.json"

[vars]
variant = "eco4_eco"

[files]
synth = "build/flow/synth-eco4/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

# ==============================================================================
# Frozen: the block's socket in the chip
# ==============================================================================

# ECO 4 is laid out by a new run of the release flow with new masks, so only
# what the chip sees of the block stays: ports, pin shapes and order, and
# the outline of the routed release block.
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
