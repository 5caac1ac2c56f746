# ------------------------------------------------------------------------------
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

# The macro array supply VDDARRAY! runs on VDD like the periphery's VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# Cell rails join the TopMetal1 straps, which carry the block's supply pins.
# Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 4.00 -pitch 60.0 -offset 20.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run across the standard-cell area and leave tracks between
# them for the through bus. Each lies over a cell rail of its own net (a
# pitch of ten rows), so the rails' via stacks pass through it; they form a
# grid of their own because the rails and these straps run the same way.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid straps -layer Metal5    -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid straps -layer TopMetal1 -width 4.00 -spacing 4.00 -pitch 60.0 -offset 20.0

add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ==============================================================================
# Macro grid
# ==============================================================================

# Metal5 straps cross the macros' Metal4 supply pins. VDD! covers the lower
# 38.8 um of an R0 macro and VDDARRAY! the rest (mirrored under MX), so a
# 20 um pitch from 4 um puts VDD straps over both in either orientation.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAME) -grid_over_boundary -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 4.00 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
