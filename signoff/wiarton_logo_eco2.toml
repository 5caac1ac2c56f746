# ------------------------------------------------------------------------------
# wiarton_logo_eco2.toml : sign-off configuration of metal-only ECO 2
# ------------------------------------------------------------------------------

include = ["signoff/wiarton_logo.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.power.toml", "signoff/wiarton_logo.modes.toml"]
design  = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco2/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco2/6_final.gds"

# ==============================================================================
# Frozen: the routed block of functional ECO 1
# ==============================================================================

# Metal only: every cell keeps its master and place, fill included, and the
# masks from Via4 up are drawn as before.
[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_configuration_3_sdfrbpq_1_0"]
reason = "the spare flop that becomes write_ignored is the clock tree's one new sink, tapped into clknet_leaf_0_clk_cfg one level above the leaves, since every clk_cfg leaf of flops already drives 8 sinks"

# ==============================================================================
# ECO budget
# ==============================================================================

# Written before the judged run (runs/eco2.rst, budget): no cell added,
# removed, moved or resized; 24 new nets, at most 17 nets of the block and
# the tie nets of at most three spare groups rerouted
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 56
