# ------------------------------------------------------------------------------
# grt_antennas.tcl : antenna repair on the global route
# ------------------------------------------------------------------------------

# The kit marks its diode dont_use, and the flow's own repair then finds no
# cell and adds nothing, so the diode is named here.
set violations [check_antennas]
set diodes [repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]
check_placement -verbose
set left [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "grt_antennas: $violations nets over the ratio, $diodes diodes added, $left left for detailed routing"
