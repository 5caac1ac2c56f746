# ------------------------------------------------------------------------------
# eco_metal.tcl : metal-only connection edits on the routed block
# ------------------------------------------------------------------------------
# Environment: LEF_FILES, DEF_FILE, EDIT_FILE, RESULTS_DIR, ECO_BOTTOM_LAYER,
# ECO_TOP_LAYER and ECO_HELD_LAYERS. The edit file calls eco_disconnect,
# eco_connect and eco_new_net; RESULTS_DIR receives eco_nets.def,
# eco_nets.txt and eco_drc.rpt.

# Absolute paths, or a DEF streamed elsewhere loses its vias
foreach lef $::env(LEF_FILES) {
    read_lef [file normalize $lef]
}
read_def [file normalize $::env(DEF_FILE)]

set block [ord::get_db_block]
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set held_layers $::env(ECO_HELD_LAYERS)

# ==============================================================================
# Edits
# ==============================================================================

set changed {}

# Names may be given with the DEF's escapes or without them; the database
# keeps them in net names and drops them in instance names.
proc eco_find {kind name} {
    foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set found [$::block find$kind $form]
        if {$found ne "NULL"} { return $found }
    }
    return NULL
}

proc eco_pin {inst_name pin_name} {
    set inst [eco_find Inst $inst_name]
    if {$inst eq "NULL"} { error "eco_metal: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco_metal: $inst_name has no pin $pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "eco_metal: $inst_name/$pin_name is a supply pin" }
    return $iterm
}

proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco_metal: $inst_name/$pin_name is not connected" }
    $iterm disconnect
    dict lappend ::changed [$net getName] disconnect
    puts "eco_metal: $inst_name/$pin_name off [$net getName]"
}

proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_pin $inst_name $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_metal: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
    }
    set net [eco_find Net $net_name]
    if {$net eq "NULL"} { error "eco_metal: no net $net_name" }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "eco_metal: $net_name is not a signal net"
    }
    $iterm connect $net
    dict lappend ::changed [$net getName] connect
    puts "eco_metal: $inst_name/$pin_name on [$net getName]"
}

proc eco_new_net {net_name} {
    if {[eco_find Net $net_name] ne "NULL"} { error "eco_metal: net $net_name exists" }
    odb::dbNet_create $::block $net_name
    dict lappend ::changed $net_name new
    puts "eco_metal: new net $net_name"
}

source $::env(EDIT_FILE)
if {![dict size $changed]} { error "eco_metal: the edit file changes no net" }

# ==============================================================================
# Held nets
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. tools wire_shapes.tcl]

# Every other net becomes special, with its wires, patches and vias as
# special shapes, so that both routers take it as fixed metal. Wire type
# FIXED and dont_touch did not keep the detailed router off such nets.
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [shapes $wire] {
            odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco_metal: [llength $held] nets held with $held_shapes shapes"

# ==============================================================================
# Route the changed nets
# ==============================================================================

# Their old wiring goes; it must lie off the held layers, whose masks stay.
set old_layers {}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { continue }
    foreach layer [layers $wire] { dict set old_layers $layer $name }
    odb::dbWire_destroy $wire
}
foreach layer $held_layers {
    if {[dict exists $old_layers $layer]} {
        error "eco_metal: net [dict get $old_layers $layer] has wiring on held layer $layer"
    }
}

set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1

# ==============================================================================
# Checks
# ==============================================================================

set unrouted {}
set new_layers {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
        continue
    }
    foreach layer [layers $wire] { dict set new_layers $layer $name }
}
set on_held [lmap layer $held_layers { expr {[dict exists $new_layers $layer] ? $layer : [continue]} }]

# An empty report is a clean route; a report without a marker line is unread.
set handle [open $::env(RESULTS_DIR)/eco_drc.rpt]
set report [read $handle]
close $handle
set violations [regexp -all -line {^violation type} $report]
if {!$violations && [string trim $report] ne ""} {
    error "eco_metal: eco_drc.rpt holds no marker line it can count"
}

puts "eco_metal: [dict size $changed] nets changed: [dict keys $changed]"
puts "eco_metal: old wiring on [lsort [dict keys $old_layers]], new wiring on [lsort [dict keys $new_layers]]"
puts "eco_metal: router violations $violations, unrouted nets [llength $unrouted],\
    held layers used [llength $on_held]"
if {$violations || [llength $unrouted] || [llength $on_held]} {
    error "eco_metal: the changed nets are not clean: $violations violations,\
        unrouted $unrouted, on held layers $on_held"
}

# ==============================================================================
# Results
# ==============================================================================

# The held nets go back to plain nets without wires, so that the DEF holds
# only the changed nets' routing. A held patch can be a 5 nm sliver, which
# the DEF writer refuses as a special wire.
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $::env(RESULTS_DIR)/eco_nets.def

set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
dict for {name edits} $changed {
    puts $handle "$name [lsort -unique $edits]"
}
close $handle
