# ------------------------------------------------------------------------------
# eco_functional.tcl : functional ECO on the routed block (layout tool)
# ------------------------------------------------------------------------------
# Environment: PLATFORM_DIR, MACRO_NAME, LAYER_PARASITICS_FILE, ODB_FILE,
# NETLIST_FILE, SDC_FILE, RESULTS_DIR, FILL_CELLS, DONT_USE_CELLS,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and the margins ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN and ECO_LIMIT_MARGIN.

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/$::env(MACRO_NAME)_fast_1p32V_m55C.lib
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set rules [list -ext_model_file $platform/rcx_patterns.rules]

proc slack {kind} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

# ==============================================================================
# Start
# ==============================================================================

extract_parasitics -for_timing {*}$rules
puts "eco_functional: start setup [slack max] ns, hold [slack min] ns"

set start [dict create]
set fillers {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# ==============================================================================
# New netlist
# ==============================================================================

# The first call opens the incremental route and takes the fillers out.
follow_edits
set changed [update_netlist $::env(NETLIST_FILE)]
puts "eco_functional: $changed nets change"

# Every cell of the start stays where it is while the new ones are placed.
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend new_cells $inst
    }
}
puts "eco_functional: [llength $new_cells] new cells: [lmap inst $new_cells { $inst getName }]"

set edit [follow_edits -detailed -extract_args $rules]
puts "eco_functional: placed and routed: $edit"

set removed [lmap name [dict keys $start] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set removed [lmap name $removed { expr {[string match FILLER_* $name] ? [continue] : $name} }]
puts "eco_functional: [llength $removed] cells removed: $removed"
set handle [open $::env(RESULTS_DIR)/6_0_removed.txt w]
puts $handle [join $removed \n]
close $handle

# ==============================================================================
# Repair
# ==============================================================================

# A repair round on the whole block also pads and buffers far from the
# edit, so one runs only if the edit leaves a margin unmet.
extract_parasitics -for_timing {*}$rules
set setup [slack max]
set hold [slack min]
puts "eco_functional: edited setup $setup ns, hold $hold ns"
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
    repair_routed_timing -rounds 1 \
        -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
        -extract_args $rules \
        -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)]
} else {
    puts "eco_functional: both margins met, no repair"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} { $inst setPlacementStatus [lindex [dict get $start $name] 0] }
}

# ==============================================================================
# Fill
# ==============================================================================

# The start's fillers come back wherever no new cell stands, so that only
# those under new cells are replaced; filler_placement fills the rest.
proc overlaps {box others} {
    foreach other $others {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} { return 1 }
    }
    return 0
}

set db [ord::get_db]
set taken {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
        lappend taken [$inst getBBox]
    }
}
set restored 0
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $taken]} {
        odb::dbInst_destroy $inst
        lappend replaced $name
    } else {
        incr restored
    }
}
puts "eco_functional: $restored fillers kept, [llength $replaced] replaced: $replaced"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ==============================================================================
# Checks and results
# ==============================================================================

set markers [finish_route]
if {$markers} { error "eco_functional: $markers router markers remain" }
if {[check_antennas]} {
    repair_antennas
    detailed_route
    if {[check_antennas]} { error "eco_functional: antenna violations remain" }
}

extract_parasitics -for_timing {*}$rules
puts "eco_functional: end setup [slack max] ns, hold [slack min] ns"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
