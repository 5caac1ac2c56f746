# ------------------------------------------------------------------------------
# macro_place.tcl : SRAM stacks placed by query
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
set block [ord::get_db_block]

# ==============================================================================
# Macros by query
# ==============================================================================

# West stack: the four line buffers. East stack: state, statistics and the
# fifth line buffer, as the plan's floorplan places them.
set plan {
    west north {*u_line_buffer?u_ram_0?u_macro}
    west upper {*u_line_buffer?u_ram_1?u_macro}
    west lower {*u_line_buffer?u_ram_2?u_macro}
    west south {*u_line_buffer?u_ram_3?u_macro}
    east north {*u_state_store?u_ram_0?u_macro}
    east upper {*u_state_store?u_ram_1?u_macro}
    east lower {*u_block_stats?u_ram?u_macro}
    east south {*u_line_buffer?u_ram_4?u_macro}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} { lappend macros $inst }
}

set placed {}
foreach {stack slot pattern} $plan {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} { error "macro_place: $pattern matches [llength $found] macros: $found" }
    set name [lindex $found 0]
    set x [dict get $geometry ${stack}_x]
    set slots [dict get $geometry slots]
    set y [lindex $slots [expr {[lsearch -exact $slots $slot] + 1}]]
    set orientation [lindex $slots [expr {[lsearch -exact $slots $slot] + 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend placed $name
    puts [format "macro_place: %-36s %-5s %-5s x %8.3f y %8.3f %s" $name $stack $slot $x $y $orientation]
}

foreach inst $macros {
    if {[$inst getName] ni $placed} { error "macro_place: [$inst getName] has no slot in the plan" }
}

# Legal placement: inside the core, on the manufacturing grid, no overlap
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro_place: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro_place: [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macro_place: [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# ==============================================================================
# Through-bus stages
# ==============================================================================

source [file join [file dirname [info script]] bus_stages.tcl]
