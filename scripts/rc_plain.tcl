# ------------------------------------------------------------------------------
# rc_plain.tcl : OpenROAD's own wire estimates of a placed DEF
# ------------------------------------------------------------------------------
# Environment: LEF_FILES, LIB_FILES, DEF_FILE, RC_FILE, FASTROUTE_TCL,
# GRT_ADJUST_METAL2 to GRT_ADJUST_METAL5, GRT_ARGS,
# REPORT_FILE, PLACEMENT_CSV, GLOBAL_ROUTE_CSV. Seen to fail on lengths read
# back 1% high (OpenROAD's own wire estimates, section 5).

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)
source $::env(RC_FILE)

set scene [sta::cmd_scene]
set unit 1e-3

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
    if {$sta_net eq "NULL"} { error "rc_plain: the timer has no net [$net getName]" }
    lappend nets [list [$net getName] $pins $sta_net $net]
}

proc wire_caps_ff {} {
    set caps {}
    foreach entry $::nets {
        lappend caps [expr {[[lindex $entry 2] wire_capacitance $::scene max] * 1e15}]
    }
    return $caps
}

proc write_table {path columns values_name} {
    upvar $values_name values
    set csv [open $path w]
    puts $csv [join [concat net pins $columns] ,]
    for {set index 0} {$index < [llength $::nets]} {incr index} {
        lassign [lindex $::nets $index] name pins
        set row [list $name $pins]
        foreach column $columns { lappend row [format %.3f [lindex $values($column) $index]] }
        puts $csv [join $row ,]
    }
    close $csv
    puts "rc_plain: [llength $::nets] signal nets written to $path, columns [join $columns { }]"
}

# ==============================================================================
# Placement
# ==============================================================================

estimate_parasitics -placement
set placement(wire_cap_ff) [wire_caps_ff]

# Steiner length by direction, at 1 fF/um in one direction and none in the other
foreach {direction h v} [list horizontal $unit 0 vertical 0 $unit] {
    set_wire_rc -signal -h_capacitance $h -v_capacitance $v
    estimate_parasitics -placement
    set placement(${direction}_um) [wire_caps_ff]
}
write_table $::env(PLACEMENT_CSV) {wire_cap_ff horizontal_um vertical_um} placement

# ==============================================================================
# Global route
# ==============================================================================

# Routing layers as in the floorplan, then the reductions of the global-route
# stage. Its hook is not sourced, so the corridor keeps no region adjustment
# and the SRAM pins get no diodes. OpenROAD's global_route wraps the
# corridor's capacity round on this block (GRT-0113) and gives those gcells
# about 65,000 tracks.
source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}

pin_access
global_route -congestion_report_file $::env(REPORT_FILE) {*}$::env(GRT_ARGS)

# The length passes above changed the signal wire
source $::env(RC_FILE)
estimate_parasitics -global_routing
set columns {wire_cap_ff}
set route(wire_cap_ff) [wire_caps_ff]

# ==============================================================================
# Length by layer
# ==============================================================================

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer
    if {[$layer getName] eq "TopMetal1"} break
}

# OpenROAD prices a route's wire at its length times the layer's C, so 1
# fF/um on one layer and none on the others reads back the length there.
foreach layer $layers {
    foreach other $layers { set_layer_rc -layer [$other getName] -capacitance 0 }
    set_layer_rc -layer [$layer getName] -capacitance $unit
    estimate_parasitics -global_routing
    lappend columns [$layer getName]_um
    set route([$layer getName]_um) [wire_caps_ff]
}

# The route's own length by layer, in database units, pin wires included
set dbu [$block getDbUnitsPerMicron]
foreach layer $layers { set route([$layer getName]_route_um) {} }
foreach entry $nets {
    set lengths [grt::route_layer_lengths [lindex $entry 3]]
    foreach layer $layers {
        lappend route([$layer getName]_route_um) [expr {[lindex $lengths [$layer getNumber]] / double($dbu)}]
    }
}

# Both readings must agree on every net, to 0.01 um and 0.1%
set worst 0.0
set worst_net ""
set total_read 0.0
set total_route 0.0
for {set index 0} {$index < [llength $nets]} {incr index} {
    set read 0.0
    set routed 0.0
    foreach layer $layers {
        set read [expr {$read + [lindex $route([$layer getName]_um) $index]}]
        set routed [expr {$routed + [lindex $route([$layer getName]_route_um) $index]}]
    }
    set total_read [expr {$total_read + $read}]
    set total_route [expr {$total_route + $routed}]
    set excess [expr {abs($read - $routed) - 0.01 - 1e-3 * $routed}]
    if {$excess > $worst} {
        set worst $excess
        set worst_net [list [lindex $nets $index 0] $read $routed]
    }
}
if {$worst_net ne ""} {
    lassign $worst_net name read routed
    error [format "rc_plain: net %s reads back %.3f um against %.3f um of its route" $name $read $routed]
}
puts [format "rc_plain: %.0f um read back by layer, %.0f um in the route" $total_read $total_route]

foreach layer $layers { lappend columns [$layer getName]_route_um }
write_table $::env(GLOBAL_ROUTE_CSV) $columns route
