# ------------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints resolved on the routed block
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach library $::env(LIBERTY_FILES) { read_liberty $library }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The port delays are written against the register whose clock arrival
# lies nearest the mean, so that a tool at the chip reads them without
# the sign-off procedure that chose it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(OUTPUT_FILE)
