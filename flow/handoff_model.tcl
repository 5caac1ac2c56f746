# ------------------------------------------------------------------------------
# handoff_model.tcl : Liberty view of the block at one corner
# ------------------------------------------------------------------------------

foreach library $::env(LIBERTY_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The SDC propagates the clocks and takes its port delays from the built
# tree only with clock_tree_built set. Its driving cells are taken out
# beforehand, because the model would count the clock port's driver into
# every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set top [[ord::get_db_block] getName]
set corner $::env(CORNER)
write_timing_model -library_name ${top}_$corner $::env(HANDOFF_DIR)/${top}_$corner.lib
