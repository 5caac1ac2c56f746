# ------------------------------------------------------------------------------
# wire_cap.tcl : estimated wire capacitance and length of signal nets
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, RC_FILE, ESTIMATE (placement or
# global_routing), CSV_FILE.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
source $::env(RC_FILE)

# The slow corner, as in the placement's own table
set scene [sta::cmd_scene]
foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} { set scene $candidate }
}

# ==============================================================================
# Signal nets
# ==============================================================================

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "wire_cap: the timer has no net [$net getName]" }
    lappend nets [list [$net getName] $pins $sta_net]
}

proc wire_caps_ff {} {
    set caps {}
    foreach entry $::nets {
        lappend caps [expr {[[lindex $entry 2] wire_capacitance $::scene max] * 1e15}]
    }
    return $caps
}

estimate_parasitics -$::env(ESTIMATE)
set columns {wire_cap_ff}
set values(wire_cap_ff) [wire_caps_ff]

# ==============================================================================
# Length by layer or direction, as the estimate sees it
# ==============================================================================

# Each pass gives one layer (global route) or one direction (placement)
# 1 fF/um and every other none, so that the capacitance read back is that
# net's estimated length there in um. Placement estimates keep their old
# values when the signal capacitance is 0, so no pass sets both directions
# to 0.
set unit 1e-3
if {$::env(ESTIMATE) eq "global_routing"} {
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers [$layer getName]
        if {[$layer getName] eq "TopMetal1"} break
    }
    foreach layer $layers {
        foreach other $layers { set_layer_rc -layer $other -capacitance 0 }
        set_layer_rc -layer $layer -capacitance $unit
        estimate_parasitics -global_routing
        lappend columns ${layer}_um
        set values(${layer}_um) [wire_caps_ff]
    }
} else {
    foreach {direction h v} [list horizontal $unit 0 vertical 0 $unit] {
        set_wire_rc -signal -h_capacitance $h -v_capacitance $v
        estimate_parasitics -placement
        lappend columns ${direction}_um
        set values(${direction}_um) [wire_caps_ff]
    }
}

# ==============================================================================
# Table
# ==============================================================================

set csv [open $::env(CSV_FILE) w]
puts $csv [join [concat net pins $columns] ,]
for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] name pins
    set row [list $name $pins]
    foreach column $columns { lappend row [format %.3f [lindex $values($column) $index]] }
    puts $csv [join $row ,]
}
close $csv
puts "wire_cap: [llength $nets] signal nets estimated from $::env(ESTIMATE), columns [join $columns { }]"
