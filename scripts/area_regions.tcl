# ------------------------------------------------------------------------------
# area_regions.tcl : floorplan regions, cells and wires of a stage
# ------------------------------------------------------------------------------
# Environment: ODB_FILE, MACRO_NAME, AREA_RAW (folder written). The tables are
# made from these files by scripts/area_regions.py.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "area_regions: no block in $::env(ODB_FILE)" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set raw $::env(AREA_RAW)
file mkdir $raw

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

# ==============================================================================
# Floorplan sources
# ==============================================================================

set sources [open $raw/sources.tsv w]
set core [$block getCoreArea]
set die [$block getDieArea]
puts $sources "core core [box_um $core]"
puts $sources "die die [box_um $die]"
puts $sources "units dbu $dbu"
puts $sources "database file $::env(ODB_FILE)"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} { lappend macros $inst }
}
if {[llength $macros] != 8} { error "area_regions: [llength $macros] instances of $::env(MACRO_NAME), expected 8" }

# Layers that the macro obstructs, which carry no tracks over it
set master [[ord::get_db] findMaster $::env(MACRO_NAME)]
set blocked_layers {}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend blocked_layers [$layer getName] }
}
set blocked_layers [lsort -unique $blocked_layers]
foreach inst $macros {
    puts $sources "macro [$inst getName] [box_um [$inst getBBox]] [join $blocked_layers ,]"
}

# Stage regions, each box south first
set box_counts {}
foreach name {bus_stage_a bus_stage_b} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} { error "area_regions: no region $name in $::env(ODB_FILE)" }
    set boxes [lmap box [$region getBoundaries] { list [$box yMin] [box_um $box] }]
    lappend box_counts [llength $boxes]
    foreach entry [lsort -integer -index 0 $boxes] {
        puts $sources "stage_region $name [lindex $entry 1]"
    }
}

# Soft placement blockages, west first
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [box_um $box]]
    }
}

# Bus plan: the corridor has one box a stage and two soft blockages, the
# pin channels a box in each pair of channels and no blockage
if {$box_counts eq {1 1} && [llength $soft] == 2} {
    set plan corridor
} elseif {$box_counts eq {2 2} && [llength $soft] == 0} {
    set plan channels
} else {
    error "area_regions: stage regions of [join $box_counts { and }] boxes and [llength $soft] soft placement\
        blockages fit neither the corridor (1 box a stage, 2 blockages) nor the pin channels (2 boxes, none)"
}
puts $sources "plan bus $plan"
if {$plan eq "corridor"} {
    foreach entry [lsort -integer -index 0 $soft] name {west_stretch east_stretch} {
        puts $sources "blockage $name [lindex $entry 1]"
    }
}

# Keep-out: the least gap between a macro's side and the end of a row beside it
set rows [$block getRows]
if {![llength $rows]} { error "area_regions: no rows in $::env(ODB_FILE)" }
set keepout {}
foreach inst $macros {
    set macro [$inst getBBox]
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
        foreach gap [list [expr {[$box xMin] - [$macro xMax]}] [expr {[$macro xMin] - [$box xMax]}]] {
            if {$gap >= 0 && ($keepout eq "" || $gap < $keepout)} { set keepout $gap }
        }
    }
}
if {$keepout eq ""} { error "area_regions: no row beside a macro, so no keep-out" }
puts $sources "keepout keepout [um $keepout]"
close $sources

set handle [open $raw/rows.tsv w]
foreach row $rows { puts $handle [box_um [$row getBBox]] }
close $handle

# ==============================================================================
# Through-bus nets
# ==============================================================================

# The bus is traced from its ports and its stage flops' D and Q through
# buffers, inverters and delay cells, in both directions, so that port
# buffers, hold cells and repeaters are found whatever the repair named them.
proc repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

set stage_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_through_bus\.stage_[ab]} [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set stage_flops [$inst getName] 1
    }
}
if {[dict size $stage_flops] != 576} { error "area_regions: [dict size $stage_flops] through-bus stage flops, expected 576" }

set queue {}
foreach bterm [$block getBTerms] {
    if {[regexp {^fmb_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
if {[llength $queue] != 576} { error "area_regions: [llength $queue] fmb_in and fmb_out ports, expected 576" }

# Port buffers: the repeaters on the port nets themselves
set port_buffers {}
foreach net $queue {
    foreach iterm [$net getITerms] {
        if {[repeater [$iterm getInst]]} { dict set port_buffers [[$iterm getInst] getName] 1 }
    }
}
foreach name [dict keys $stage_flops] {
    set inst [$block findInst $name]
    foreach pin {D Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend queue $net }
    }
}

set bus_nets {}
set bus_repeaters {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $bus_nets [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
    dict set bus_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![repeater $inst]} continue
        dict set bus_repeaters [$inst getName] 1
        foreach other [$inst getITerms] {
            if {![$other isInputSignal] && ![$other isOutputSignal]} continue
            set next [$other getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
}
foreach net [$block getNets] {
    if {[string match u_through_bus.* [$net getName]] && [$net getSigType] eq "SIGNAL"} { dict set bus_nets [$net getName] 1 }
}
puts [format "area_regions: %d through-bus nets, %d repeaters on them" [dict size $bus_nets] [dict size $bus_repeaters]]
set handle [open $raw/bus_nets.txt w]
foreach name [lsort [dict keys $bus_nets]] { puts $handle $name }
close $handle

# ==============================================================================
# Cells
# ==============================================================================

set handle [open $raw/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {$type eq "CORE_SPACER" || [string match *fill* [$master getName]]} {
        set class fill
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set class diode
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {[dict exists $stage_flops $name]} {
        set class stage_flop
    } elseif {[dict exists $bus_repeaters $name]} {
        set class bus_repeater
    } else {
        set class other
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    puts $handle [format "%s %s %d %.4f %s %d" $class [$master getName] [$inst isPlaced] $area [box_um [$inst getBBox]] \
        [dict exists $port_buffers $name]]
}
close $handle

# ==============================================================================
# Routing grid
# ==============================================================================

set handle [open $raw/layers.tsv w]
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "area_regions: no layer $name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "area_regions: no track grid on $name" }
    # Tracks of the preferred direction: vertical layers count x positions
    if {[$layer getDirection] eq "VERTICAL"} {
        set axis x
        set patterns [$grid getNumGridPatternsX]
        set pattern_of getGridPatternX
    } else {
        set axis y
        set patterns [$grid getNumGridPatternsY]
        set pattern_of getGridPatternY
    }
    if {!$patterns} { error "area_regions: no $axis tracks on $name" }
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [$grid $pattern_of $index] origin count step
        puts $handle "$name $axis [um $origin] $count [um $step] [um [$layer getWidth]] [um [$layer getSpacing]]"
    }
}
close $handle

# Supply wires, which take tracks from the signal routing
set handle [open $raw/supplies.tsv w]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            puts $handle "[[$box getTechLayer] getName] [box_um $box]"
        }
    }
}
close $handle

# The router's own capacity and usage, kept in the gcell grid after global route
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set handle [open $raw/gcells.tsv w]
    puts $handle "x [lmap value $grid_x { um $value }]"
    puts $handle "y [lmap value $grid_y { um $value }]"
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        set capacities {}
        set usages {}
        for {set column 0} {$column < [llength $grid_x]} {incr column} {
            for {set row 0} {$row < [llength $grid_y]} {incr row} {
                lappend capacities [expr {int([$grid getCapacity $layer $column $row])}]
                lappend usages [expr {int([$grid getUsage $layer $column $row])}]
            }
        }
        puts $handle "capacity $name $capacities"
        puts $handle "usage $name $usages"
    }
    close $handle
}

# ==============================================================================
# Routed wires
# ==============================================================================

set routed 0
set handle [open $raw/wires.tsv w]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set bus [dict exists $bus_nets [$net getName]]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        puts $handle "[[$shape getTechLayer] getName] $bus [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
    }
}
close $handle
puts "area_regions: $routed routed nets written"
