# ------------------------------------------------------------------------------
# wiarton_logo.modes.toml : modes of the release and its ECO layouts
# ------------------------------------------------------------------------------

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
