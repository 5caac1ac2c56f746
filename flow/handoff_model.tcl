# ------------------------------------------------------------------------------
# handoff_model.tcl : Liberty view of the block, one mode and corner
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach library $::env(LIBERTY_FILES) { read_liberty $library }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The SDC propagates the clocks and takes its port delays from the built
# tree only with clock_tree_built set. Its driving cells are taken out
# beforehand, because the model would count the clock port's driver into
# every arc, and so are its derates, which the chip applies once on its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(OUTPUT_FILE)
