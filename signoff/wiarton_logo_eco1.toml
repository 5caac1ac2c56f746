# ------------------------------------------------------------------------------
# wiarton_logo_eco1.toml : sign-off configuration of functional ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/wiarton_logo.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo.power.toml", "signoff/wiarton_logo.modes.toml"]
design  = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco1/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco1/6_final.gds"

# ==============================================================================
# Frozen: the routed block of the release
# ==============================================================================

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_22146_", "_22147_", "u_classifier.aborted$_DFFE_PP0P_"]
reason = "the ECO removes the classifier's aborted register, which stops being a clock sink, and the two gates of its next state"

# ==============================================================================
# ECO budget
# ==============================================================================

# From the patch: one register and the gates of its next state go, the
# freeze term that read it becomes a constant, and no other cell may move
# or change size.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20
