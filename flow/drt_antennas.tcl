# ------------------------------------------------------------------------------
# drt_antennas.tcl : antenna repair on the detailed route
# ------------------------------------------------------------------------------

# Each round adds diodes or bridges by name of the kit's diode (see
# grt_antennas.tcl) and routes again with the stage's own arguments.
for {set round 1} {$round <= $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    set violations [check_antennas]
    if {!$violations} break
    set repairs [repair_antennas sg13g2_antennanp]
    puts "drt_antennas: round $round, $violations nets over the ratio, $repairs repairs"
    detailed_route {*}$::all_args
}
puts "drt_antennas: [check_antennas] nets over the ratio after [expr {$round - 1}] rounds"
