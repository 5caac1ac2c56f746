# ------------------------------------------------------------------------------
# wiarton_logo.toml : sign-off configuration of the block
# ------------------------------------------------------------------------------

include = ["signoff/wiarton_logo.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.power.toml", "signoff/wiarton_logo.modes.toml"]
design  = "design.json"

# The layout judged: the ECO's variant of the routed block; -D variant=base
# judges the routed block before the ECO.
[vars]
stage   = "6_final"
variant = "eco"

[files]
synth = "build/flow/synth/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/$stage.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

