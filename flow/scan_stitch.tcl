# ------------------------------------------------------------------------------
# scan_stitch.tcl : chains stitched by location
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow scan.tcl]
set block [ord::get_db_block]

# ==============================================================================
# First placement
# ==============================================================================

# Pins are fixed, so the flow skips its placement without pins; this one
# only gives the flops rough places to order the chains by.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# ==============================================================================
# Flops by clock domain
# ==============================================================================

set scan_masters [dict values [scan_pairs]]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan_stitch: [$inst getName] has no clock port" }
    dict lappend domains $clock $inst
}

set cfg_chains $::env(SCAN_CFG_CHAINS)
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$chain ni $cfg_chains} { lappend core_chains $chain }
}
if {[lsort [dict keys $domains]] ne {clk_cfg clk_core}} {
    error "scan_stitch: clock domains [dict keys $domains], expected clk_core and clk_cfg"
}

# ==============================================================================
# Units: a synchronizer's first stage travels with its second
# ==============================================================================

# A chain must not end on a first stage, and a first stage may feed only its
# second stage, so the pair is stitched as one unit, first stage leading.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc units_of {insts} {
    set block [ord::get_db_block]
    set first {}
    foreach inst $insts {
        if {[regexp {stage1[^.]*$} [$inst getName]]} { lappend first $inst }
    }
    set taken {}
    set units {}
    foreach inst $first {
        regsub {stage1([^.]*)$} [$inst getName] {stage2\1} partner_name
        set partner [$block findInst $partner_name]
        if {$partner eq "NULL"} { error "scan_stitch: no second stage $partner_name for [$inst getName]" }
        lappend units [list $partner [list $inst $partner]]
        lappend taken [$inst getName] $partner_name
    }
    foreach inst $insts {
        if {[$inst getName] ni $taken} { lappend units [list $inst [list $inst]] }
    }
    return $units
}

# Splits units into chains of equal flop count by x, then orders each chain
# up the left half of its strip and down the right half, so that both ends
# lie at the south edge beside the chain's pins.
proc order_chains {units count} {
    set sorted [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set total 0
    foreach item $sorted { incr total [llength [lindex $item 1 1]] }
    set chains {}
    set current {}
    set filled 0
    set index 0
    foreach item $sorted {
        lappend current [lindex $item 1]
        incr filled [llength [lindex $item 1 1]]
        if {$filled >= ($index + 1) * $total / double($count) && $index < $count - 1} {
            lappend chains $current
            set current {}
            incr index
        }
    }
    lappend chains $current

    set ordered {}
    foreach chain $chains {
        set half [expr {[llength $chain] / 2}]
        set by_x [lsort -integer -index 0 [lmap unit $chain { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
        set left  [lsort -integer -increasing -index 0 [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex [centre [lindex $item 1 0]] 1] [lindex $item 1] }]]
        set right [lsort -integer -decreasing -index 0 [lmap item [lrange $by_x $half end] { list [lindex [centre [lindex $item 1 0]] 1] [lindex $item 1] }]]
        lappend ordered [lmap item [concat $left $right] { lindex $item 1 }]
    }
    return $ordered
}

# Moves the unit nearest the chain's scan_in pin to the front and the one
# nearest its scan_out pin to the back, so that neither port path crosses
# the strip. Returns the flops in chain order.
proc pin_ends {chain units} {
    set block [ord::get_db_block]
    foreach end {in out} {
        set bterm [$block findBTerm "scan_${end}\[$chain\]"]
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} { error "scan_stitch: scan_${end}\[$chain\] has no pin" }
        # The pins stand 1.92 um apart: the unit put first is not taken again
        set best -1
        set first [expr {$end eq "in" ? 0 : 1}]
        set nearest $first
        set index $first
        foreach unit [lrange $units $first end] {
            lassign [centre [lindex $unit 1 [expr {$end eq "in" ? 0 : "end"}]]] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$best < 0 || $distance < $best} { set best $distance; set nearest $index }
            incr index
        }
        set unit [lindex $units $nearest]
        set units [lreplace $units $nearest $nearest]
        set units [expr {$end eq "in" ? [linsert $units 0 $unit] : [linsert $units end $unit]}]
    }
    set flops {}
    foreach unit $units { lappend flops {*}[lindex $unit 1] }
    return $flops
}

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A net left with no sink and no port goes, with its drivers and whatever
# fed only them: the port buffer of a scan output and the tie behind it.
proc drop_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_dead $input }
    }
}

# The scan output is tied low in the RTL: drop the tie and drive the port
# from the last flop of its chain.
proc drive_scan_out {name inst} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_dead $old
    }
    $bterm connect [output_net $inst]
}

# With SCAN_DATA_GATE set, each flop's scan data passes an AND with the
# scan enable of the flop before it, placed beside that flop. In functional
# mode the scan data pins and the wires between the flops then stand
# still, where each would follow its neighbour's Q. A synchronizer's first
# stage feeds its second stage directly, since it may feed nothing else,
# and so do the flops that SCAN_DATA_UNGATED matches.
proc gated_scan_data {source net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SCAN_DATA_GATE)]
    if {$master eq "NULL"} { error "scan_stitch: no cell $::env(SCAN_DATA_GATE)" }
    set index [incr ::scan_gate_count]
    set gate [odb::dbInst_create $block $master "scan_gate_$index"]
    set output [odb::dbNet_create $block "scan_data_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$source findITerm SCE] getNet]
    [$gate findITerm X] connect $output
    lassign [$source getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $output
}

proc stitch {chain flops} {
    set previous [port_net "scan_in\[$chain\]"]
    set source {}
    foreach inst $flops {
        if {[info exists ::env(SCAN_DATA_GATE)] && $::env(SCAN_DATA_GATE) ne "" && $source ne ""
            && ![regexp {stage1[^.]*$} [$source getName]]
            && ![string match $::env(SCAN_DATA_UNGATED) [$source getName]]} {
            set previous [gated_scan_data $source $previous]
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set source $inst
    }
    drive_scan_out "scan_out\[$chain\]" [lindex $flops end]
    puts [format "scan_stitch: chain %2d %-8s %5d flops, first %s, last %s" $chain \
        [clock_source [[lindex $flops 0] findITerm CLK]] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

foreach {clock chains} [list clk_core $core_chains clk_cfg $cfg_chains] {
    set ordered [order_chains [units_of [dict get $domains $clock]] [llength $chains]]
    foreach chain $chains units $ordered {
        if {![llength $units]} { error "scan_stitch: chain $chain on $clock is empty" }
        set flops [pin_ends $chain $units]
        if {[regexp {stage1[^.]*$} [[lindex $flops end] getName]]} {
            error "scan_stitch: chain $chain ends on a first stage"
        }
        stitch $chain $flops
    }
}
if {[info exists ::scan_gate_count]} {
    puts "scan_stitch: $::scan_gate_count scan data gates ($::env(SCAN_DATA_GATE))"
}
