# ------------------------------------------------------------------------------
# rows.tcl : rows cut around the macros
# ------------------------------------------------------------------------------

# The kit has no well-tap or end-cap cells, so only the rows are cut. The
# halo keeps cells clear of the macros' pin edges for pin access.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
