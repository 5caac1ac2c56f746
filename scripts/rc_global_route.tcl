# ------------------------------------------------------------------------------
# rc_global_route.tcl : global route trial on the clock-tree stage
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, SDC_FILE, RC_FILE, FASTROUTE_TCL,
# ANTENNA_TCL, GRT_ADJUST_METAL2, GRT_ADJUST_METAL3, GRT_ADJUST_METAL4,
# GRT_ADJUST_METAL5, GRT_ARGS, REPORT_FILE, OUT_ODB.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

# Routing layers as in the floorplan, then the diodes and capacity of the
# global-route stage, which reads the adjustments.
source $::env(FASTROUTE_TCL)
source $::env(ANTENNA_TCL)

pin_access
global_route -congestion_report_file $::env(REPORT_FILE) {*}$::env(GRT_ARGS)

write_db $::env(OUT_ODB)
