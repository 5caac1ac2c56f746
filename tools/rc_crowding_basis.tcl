# ------------------------------------------------------------------------------
# rc_crowding_basis.tcl : lone and crowded route length per layer
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, RC_FILE, CSV_FILE.
#
# laypnr prices a global route's wire by its layer's C times one of two
# crowding factors, for a lone and for a crowded wire (set_layer_rc
# -crowding). With 1 fF/um on one layer and factors of {1 0} and then
# {0 1}, the capacitance read back is the net's lone and its crowded length
# there, so that C and both factors can be fitted per layer afterwards. The
# first column is the estimate with the table and the default factors.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
source $::env(RC_FILE)

set scene [sta::cmd_scene]
foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} { set scene $candidate }
}

set nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    lappend nets [list [$net getName] $pins [sta::find_net [$net getName]]]
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers [$layer getName]
    if {[$layer getName] eq "TopMetal1"} break
}

estimate_parasitics -global_routing
set columns wire_cap_ff
set values(wire_cap_ff) [lmap entry $nets { expr {[[lindex $entry 2] wire_capacitance $scene max] * 1e15} }]

foreach layer $layers {
    foreach {kind factors} {lone {1 0} crowded {0 1}} {
        foreach other $layers { set_layer_rc -layer $other -capacitance 0 -crowding $factors }
        set_layer_rc -layer $layer -capacitance 1e-3 -crowding $factors
        estimate_parasitics -global_routing
        set column ${layer}_${kind}_um
        lappend columns $column
        set values($column) [lmap entry $nets { expr {[[lindex $entry 2] wire_capacitance $scene max] * 1e15} }]
    }
}

set csv [open $::env(CSV_FILE) w]
puts $csv [join [concat net pins $columns] ,]
for {set index 0} {$index < [llength $nets]} {incr index} {
    set row [lrange [lindex $nets $index] 0 1]
    foreach column $columns { lappend row [format %.3f [lindex $values($column) $index]] }
    puts $csv [join $row ,]
}
close $csv
puts "rc_crowding_basis: [llength $nets] signal nets, columns [join $columns { }]"
