# ------------------------------------------------------------------------------
# wire_cap.tcl : estimated wire capacitance and length of signal nets
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, RC_FILE, ESTIMATE (placement or
# global_routing), CSV_FILE, and RC_HOOK, which may be empty.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
source $::env(RC_FILE)

# An estimate model of the layout tool's own, sourced after the table. The
# length passes below set plain values, which end such a model, so only the
# first column carries it.
if {[info exists ::env(RC_HOOK)] && $::env(RC_HOOK) ne ""} { source $::env(RC_HOOK) }

# The slow corner, as in the placement's own table
set scene [sta::cmd_scene]
foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} { set scene $candidate }
}

# ==============================================================================
# Signal nets
# ==============================================================================

# A repair can give a new net the name of one that it removed, so a net is
# matched across stages by its pins, not by its name alone.
proc pin_names {net} {
    set names {}
    foreach term [$net getITerms] {
        lappend names [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    foreach term [$net getBTerms] { lappend names [string map {\\ {}} [$term getName]] }
    return [join [lsort $names] " "]
}

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "wire_cap: the timer has no net [$net getName]" }
    lappend nets [list [$net getName] $pins $sta_net [pin_names $net]]
}

# Summed resistance in ohm of every net in a SPEF, by name
proc spef_resistance {path} {
    set handle [open $path]
    set names [dict create]
    set sums [dict create]
    set scale 1.0
    set section ""
    set name ""
    while {[gets $handle line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {![llength $words]} continue
        set head [lindex $words 0]
        if {$section eq "res" && [llength $words] >= 4 && [string is integer -strict $head]} {
            dict set sums $name [expr {[dict get $sums $name] + [lindex $words 3] * $scale}]
            continue
        }
        if {$section eq "map" && [regexp {^\*[0-9]+$} $head]} {
            dict set names $head [lindex $words 1]
            continue
        }
        switch -- $head {
            *R_UNIT {
                set scale [lindex $words 1]
                if {[string toupper [lindex $words 2]] eq "KOHM"} { set scale [expr {$scale * 1e3}] }
            }
            *NAME_MAP { set section map }
            *D_NET {
                set key [lindex $words 1]
                set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
                dict set sums $name 0.0
                set section net
            }
            *RES { set section res }
            default { if {$section ne "net"} { set section "" } }
        }
    }
    close $handle
    return $sums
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

    # The capacitance read back above can exceed the route's length, where
    # the estimate prices crowded wires higher. The route's own length comes
    # from resistance: 1 ohm/um on one layer and none on the others or on
    # vias, summed per net from the estimate's SPEF.
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getName] ne "Cont"} { lappend cuts [$layer getName] }
    }
    foreach cut $cuts { set_layer_rc -via $cut -resistance 0 }
    set spef [file rootname $::env(CSV_FILE)]_length.spef
    foreach layer $layers {
        foreach other $layers { set_layer_rc -layer $other -resistance 0 -capacitance $unit }
        set_layer_rc -layer $layer -resistance $unit
        file delete $spef
        estimate_parasitics -global_routing -spef_file $spef
        if {![file exists $spef]} { error "wire_cap: estimate_parasitics wrote no $spef" }
        set ohms [spef_resistance $spef]
        file delete $spef
        set lengths {}
        foreach entry $nets {
            set name [string map {\\ {}} [lindex $entry 0]]
            if {![dict exists $ohms $name]} { error "wire_cap: no net $name in the estimate's SPEF" }
            lappend lengths [dict get $ohms $name]
        }
        lappend columns ${layer}_route_um
        set values(${layer}_route_um) $lengths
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
puts $csv [join [concat net pins $columns pin_names] ,]
for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] name pins sta_net names
    if {[string first , $names] >= 0} { error "wire_cap: a pin name of $name holds a comma" }
    set row [list $name $pins]
    foreach column $columns { lappend row [format %.3f [lindex $values($column) $index]] }
    lappend row $names
    puts $csv [join $row ,]
}
close $csv
puts "wire_cap: [llength $nets] signal nets estimated from $::env(ESTIMATE), columns [join $columns { }]"
