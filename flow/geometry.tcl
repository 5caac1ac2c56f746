# ------------------------------------------------------------------------------
# geometry.tcl : macro stack positions from the outline
# ------------------------------------------------------------------------------

# Returns a dict in microns: macro width and height, the stacks' x, the four
# slots' y from north to south with their orientations, the corridor and
# the two pin channels.
# R0 puts a macro's pins on its south edge and MX on its north edge, so each
# pair of strips faces a shared pin channel and their backs face the corridor.
proc stack_geometry {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set master [[ord::get_db] findMaster $::env(MACRO_NAME)]
    if {$master eq "NULL"} { error "stack_geometry: no master $::env(MACRO_NAME)" }
    set site [[lindex [$block getRows] 0] getSite]

    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set die_xlo  [expr {[$die xMin] / double($dbu)}]
    set die_xhi  [expr {[$die xMax] / double($dbu)}]
    set core_xlo [expr {[$core xMin] / double($dbu)}]
    set core_ylo [expr {[$core yMin] / double($dbu)}]
    set core_yhi [expr {[$core yMax] / double($dbu)}]
    set gap     $::env(STACK_EDGE_GAP)
    set channel $::env(PIN_CHANNEL)

    # Stacks on the site grid, at least the gap from the die edge
    set west_x [expr {$core_xlo + ceil(($die_xlo + $gap - $core_xlo) / $site_width) * $site_width}]
    set east_x [expr {$core_xlo + floor(($die_xhi - $gap - $width - $core_xlo) / $site_width) * $site_width}]

    # Strips flush with the north and south core edges
    set north [expr {$core_yhi - $height}]
    set upper [expr {$north - $channel - $height}]
    set south $core_ylo
    set lower [expr {$south + $height + $channel}]
    if {$upper < $lower + $height} { error "stack_geometry: the stacks do not fit the core height" }

    # Inner strips back to back: the channels must leave exactly the gap
    if {[info exists ::env(STACK_BACK_GAP)] && abs($upper - $lower - $height - $::env(STACK_BACK_GAP)) > 1e-6} {
        error [format "stack_geometry: the inner strips stand %.3f um apart, not %s" \
            [expr {$upper - $lower - $height}] $::env(STACK_BACK_GAP)]
    }

    set round {{value} { expr {round($value * 1000) / 1000.0} }}
    dict create width $width height $height west_x [apply $round $west_x] east_x [apply $round $east_x] \
        slots [list north [apply $round $north] R0 upper [apply $round $upper] MX \
                    lower [apply $round $lower] R0 south [apply $round $south] MX] \
        corridor [list [apply $round [expr {$lower + $height}]] [apply $round $upper]] \
        channels [list north [list [apply $round [expr {$upper + $height}]] [apply $round $north]] \
                       south [list [apply $round [expr {$south + $height}]] [apply $round $lower]]]
}
