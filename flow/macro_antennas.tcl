# ------------------------------------------------------------------------------
# macro_antennas.tcl : SRAM pin diodes for the tree and global route
# ------------------------------------------------------------------------------

# The SRAM abstract has no antenna values, so a net across its edge can
# break the rule in the GDS while check_antennas passes. Each macro input and
# each pin that a macro output drives gets a diode beside it.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode_master eq "NULL"} { error "macro_antennas: no sg13g2_antennanp" }

proc add_diode {net iterm} {
    set block [ord::get_db_block]
    set name "macro_antenna_[incr ::macro_antenna_count]"
    set diode [odb::dbInst_create $block $::diode_master $name]
    [$diode findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# The clock-tree stage places them first, so that its repairs count them,
# and they are placed anew before global route on the nets that the repairs
# left.
# Nets kept from repair (SRAM outputs) are opened while their diodes change
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    lappend kept_nets $net
}
foreach inst [$block getInsts] {
    if {[string match macro_antenna_* [$inst getName]]} { odb::dbInst_destroy $inst }
}

set ::macro_antenna_count 0
set inputs 0
set sinks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        switch [[$iterm getMTerm] getIoType] {
            INPUT {
                add_diode $net $iterm
                incr inputs
            }
            OUTPUT {
                foreach sink [$net getITerms] {
                    if {$sink eq $iterm || ![$sink isInputSignal]} continue
                    add_diode $net $sink
                    incr sinks
                }
            }
        }
    }
}
if {!$inputs} { error "macro_antennas: no macro input found" }

foreach net $kept_nets { $net setDoNotTouch 1 }
global_connect
detailed_placement
check_placement -verbose
puts "macro_antennas: $inputs diodes at macro inputs, $sinks at pins that macros drive"

# ==============================================================================
# Global route capacity
# ==============================================================================

# Placement was tuned with the floorplan's adjustments; global routing takes
# the capacity that detailed routing was seen to fill.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}

# The through-bus wires run straight along the corridor, one to a track, so
# detailed routing needs no reserve for them there. The corridor outside
# the middle column keeps the full Metal3 and Metal5 capacity. In the pin
# channels (BUS_PLAN channels) the bus shares its tracks and keeps none.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
lassign [dict get $geometry corridor] corridor_lo corridor_hi
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set west_inner [expr {[dict get $geometry west_x] + [dict get $geometry width]}]
set east_inner [dict get $geometry east_x]
set reserved [list 0 $west_inner $east_inner $die_w]
if {$::env(BUS_PLAN) eq "channels"} { set reserved {} }
foreach {x_lo x_hi} $reserved {
    foreach layer {Metal3 Metal5} {
        set_global_routing_region_adjustment [list $x_lo $corridor_lo $x_hi $corridor_hi] -layer $layer -adjustment 0
    }
}
