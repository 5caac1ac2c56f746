# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed block against floorplan and scan targets
# ------------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEF_FILES,
# DEF_FILE (placed), FLOORPLAN_UTILIZATION (the figures of utilization.tcl
# on the floorplan) and the flow settings MACRO_NAME,
# STACK_EDGE_GAP, MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y, CHANNEL_DENSITY_MAX,
# SCAN_CHAINS, SCAN_CFG_CHAINS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
# SPARE_FLOP_CLOCK.
# Prints one line per check and fails if any check fails.
#
# Seen to fail on bad inputs (runs/flow-checks.rst): a macro turned from
# MX to R0 in the DEF, a west pin moved to the south edge, a clk_cfg flop
# moved into a clk_core chain, and two scan inputs swapped across chains;
# the through-bus checks on the placement of sign-off run 4, whose bus pins
# spread over 300 um and whose stages stood mid-die (runs/through-bus.rst).

set ::utilization_proc_only 1
source [file join [file dirname [info script]] utilization.tcl]

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc setting {name} {
    if {![info exists ::env($name)]} { error "check_floorplan: $name is not set" }
    return $::env($name)
}

# Settings of a layout whose outline departs from the released one
proc optional {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set bus_plan [optional BUS_PLAN corridor]
if {$bus_plan ni {corridor channels}} { error "check_floorplan: unknown BUS_PLAN $bus_plan" }

# ==============================================================================
# Utilization of the floorplan, before tree and repair buffers
# ==============================================================================

# The plan's starting utilization is 52%, the next mask set's is its own
# (FLOORPLAN_UTILIZATION_TARGET); the floorplan may exceed it by three
# points before the outline has to be recomputed.
set utilization_target [optional FLOORPLAN_UTILIZATION_TARGET 52.0]
set utilization_margin 3.0

set handle [open [setting FLOORPLAN_UTILIZATION]]
set start [dict create {*}[read $handle]]
close $handle
if {![dict exists $start utilization_pct]} { error "check_floorplan: no utilization in [setting FLOORPLAN_UTILIZATION]" }

foreach lef [setting LEF_FILES] { read_lef $lef }
read_def [setting DEF_FILE]
set placed [utilization]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

result utilization [expr {[dict get $start utilization_pct] <= $utilization_target + $utilization_margin}] \
    [format "floorplan %.1f%% (target %.1f%%), placed %.1f%%, %d placed cells, %.0f um2" \
        [dict get $start utilization_pct] $utilization_target [dict get $placed utilization_pct] \
        [dict get $placed cells] [dict get $placed cell_um2]]

# Outline: aspect ratio within the plan's 1.6 to 1.9 : 1, and the die under
# the slot where one is given (OUTLINE_AREA_MAX)
set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set die_h [um [expr {[$die yMax] - [$die yMin]}]]
set die_area [expr {$die_w * $die_h}]
set aspect [expr {$die_w / $die_h}]
set area_max [optional OUTLINE_AREA_MAX 0]
result outline [expr {$aspect >= 1.6 && $aspect <= 1.9 && ($area_max == 0 || $die_area <= $area_max)}] \
    [format "die %.2f x %.2f um, %.0f um2%s, aspect ratio %.3f : 1 (1.6 to 1.9)" $die_w $die_h $die_area \
        [expr {$area_max ? [format " (at most %.0f)" $area_max] : ""}] $aspect]

# ==============================================================================
# Macros: slots, orientation, edges
# ==============================================================================

set plan {
    west north R0 {*u_line_buffer?u_ram_0?u_macro}
    west upper MX {*u_line_buffer?u_ram_1?u_macro}
    west lower R0 {*u_line_buffer?u_ram_2?u_macro}
    west south MX {*u_line_buffer?u_ram_3?u_macro}
    east north R0 {*u_state_store?u_ram_0?u_macro}
    east upper MX {*u_state_store?u_ram_1?u_macro}
    east lower R0 {*u_block_stats?u_ram?u_macro}
    east south MX {*u_line_buffer?u_ram_4?u_macro}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

set stacks [dict create west {} east {}]
set names {}
foreach inst $macros {
    lappend names [$inst getName]
    set box [$inst getBBox]
    set side [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] ? "west" : "east"}]
    dict lappend stacks $side $inst
}
set macro_faults {}
foreach side {west east} {
    set ordered [lsort -decreasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks $side]]
    set slot_index 0
    foreach {stack slot orientation pattern} $plan {
        if {$stack ne $side} continue
        set inst [lindex $ordered $slot_index]
        incr slot_index
        if {$inst eq ""} { lappend macro_faults "$side $slot is empty"; continue }
        set box [$inst getBBox]
        if {![string match $pattern [$inst getName]]} { lappend macro_faults "$side $slot holds [$inst getName]" }
        if {[$inst getOrient] ne $orientation} { lappend macro_faults "[$inst getName] is [$inst getOrient], not $orientation" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "[$inst getName] is not fixed" }
        if {[$box xMin] % 5 || [$box yMin] % 5} { lappend macro_faults "[$inst getName] is off the manufacturing grid" }
        set edge_gap [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        if {[um $edge_gap] < [setting STACK_EDGE_GAP] - 1e-6} { lappend macro_faults "[$inst getName] lies [um $edge_gap] um from the die edge" }
        if {$slot eq "north" && [$box yMax] != [$core yMax]} { lappend macro_faults "[$inst getName] is not flush with the north core edge" }
        if {$slot eq "south" && [$box yMin] != [$core yMin]} { lappend macro_faults "[$inst getName] is not flush with the south core edge" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} { lappend macro_faults "[$inst getName] leaves the core" }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result macros [expr {![llength $macro_faults]}] [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "two stacks of four, R0/MX facing shared channels, flush north and south"}]

# ==============================================================================
# Keep-outs: macro halos, no blockage, channel and corridor density
# ==============================================================================

# No cell may stand within the row halo of a macro. The only blockages are
# the two soft ones over the corridor between the bus stages and the middle
# column. The channels and the corridor keep their cell density under
# CHANNEL_DENSITY_MAX so that they stay routable.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]

set regions {}
foreach side {west east} {
    set strips [lsort -increasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks $side]]
    if {[llength $strips] != 4} continue
    set xlo [[[lindex $strips 0] getBBox] xMin]
    set xhi [[[lindex $strips 0] getBBox] xMax]
    set parts [expr {$bus_plan eq "corridor" ? {channel 0 1 corridor 1 2 channel 2 3} : {channel 0 1 channel 2 3}}]
    foreach {name lower upper} $parts {
        lappend regions [list "$side $name" $xlo [[[lindex $strips $lower] getBBox] yMax] $xhi [[[lindex $strips $upper] getBBox] yMin] 0.0]
    }
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo_x && [$box xMax] > [$m xMin] - $halo_x &&
            [$box yMin] < [$m yMax] + $halo_y && [$box yMax] > [$m yMin] - $halo_y} { incr intruders }
    }
    set index 0
    foreach region $regions {
        lassign $region name xlo ylo xhi yhi
        set dx [expr {min([$box xMax], $xhi) - max([$box xMin], $xlo)}]
        set dy [expr {min([$box yMax], $yhi) - max([$box yMin], $ylo)}]
        if {$dx > 0 && $dy > 0} { lset regions $index 5 [expr {[lindex $regions $index 5] + double($dx) * $dy}] }
        incr index
    }
}

set keep_out_faults {}
if {$intruders} { lappend keep_out_faults "$intruders cells in macro halos" }
set west_strips [lsort -increasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks west]]
set east_strips [lsort -increasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks east]]
set stage_length [expr {round([setting BUS_STAGE_LENGTH] * $dbu)}]
set expected_blockages {}
if {$bus_plan eq "corridor" && [llength $west_strips] == 4 && [llength $east_strips] == 4} {
    set band_lo [[[lindex $west_strips 1] getBBox] yMax]
    set band_hi [[[lindex $west_strips 2] getBBox] yMin]
    lappend expected_blockages [list [expr {[$core xMin] + $stage_length}] $band_lo [[[lindex $west_strips 1] getBBox] xMax] $band_hi]
    lappend expected_blockages [list [[[lindex $east_strips 1] getBBox] xMin] $band_lo [expr {[$core xMax] - $stage_length}] $band_hi]
}
set found_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$found ni $expected_blockages} {
        lappend keep_out_faults [format "blockage at (%.2f, %.2f) to (%.2f, %.2f) um is not a corridor blockage" \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    } elseif {![$blockage isSoft]} {
        lappend keep_out_faults [format "corridor blockage from x %.2f um is hard" [um [$box xMin]]]
    }
    lappend found_blockages $found
}
foreach expected $expected_blockages {
    if {$expected ni $found_blockages} {
        lappend keep_out_faults [format "no corridor blockage from x %.2f to %.2f um" [um [lindex $expected 0]] [um [lindex $expected 2]]]
    }
}
set region_count [expr {$bus_plan eq "corridor" ? 6 : 4}]
if {[llength $regions] != $region_count} { lappend keep_out_faults "[llength $regions] of $region_count channel and corridor regions found" }
set densities {}
foreach region $regions {
    lassign $region name xlo ylo xhi yhi used
    set density [expr {100.0 * $used / (double($xhi - $xlo) * ($yhi - $ylo))}]
    lappend densities [format "%s %.0f%%" $name $density]
    if {$density > [setting CHANNEL_DENSITY_MAX]} { lappend keep_out_faults [format "%s at %.0f%%" $name $density] }
}
result keep_outs [expr {![llength $keep_out_faults]}] \
    [expr {[llength $keep_out_faults] ? [join $keep_out_faults "; "] : "no cell in a halo; [join $densities ", "]"}]

# Strips closer than a halo: the obstructions of facing macros keep each
# layer's least spacing across the gap
set gap_faults {}
set gap_notes {}
foreach side {west east} {
    set strips [lsort -increasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks $side]]
    for {set index 1} {$index < [llength $strips]} {incr index} {
        set below [lindex $strips [expr {$index - 1}]]
        set above [lindex $strips $index]
        set gap [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]
        if {$gap >= $halo_y} continue
        set least [dict create]
        foreach inst [list $below $above] {
            set origin [$inst getBBox]
            set master_height [[$inst getMaster] getHeight]
            set mirrored [expr {[$inst getOrient] eq "MX"}]
            foreach obstruction [[$inst getMaster] getObstructions] {
                set layer [$obstruction getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                # Strips stand in R0 or MX only
                set x_lo [expr {[$origin xMin] + [$obstruction xMin]}]
                set x_hi [expr {[$origin xMin] + [$obstruction xMax]}]
                if {$mirrored} {
                    set y_lo [expr {[$origin yMin] + $master_height - [$obstruction yMax]}]
                    set y_hi [expr {[$origin yMin] + $master_height - [$obstruction yMin]}]
                } else {
                    set y_lo [expr {[$origin yMin] + [$obstruction yMin]}]
                    set y_hi [expr {[$origin yMin] + [$obstruction yMax]}]
                }
                if {$inst eq $below && $y_hi < [[$below getBBox] yMax] - $halo_y} continue
                if {$inst eq $above && $y_lo > [[$above getBBox] yMin] + $halo_y} continue
                dict lappend least [$layer getName] [list $inst $x_lo $y_lo $x_hi $y_hi [$layer getSpacing]]
            }
        }
        foreach layer [dict keys $least] {
            set shapes [dict get $least $layer]
            set closest 1e12
            set rule 0
            foreach low $shapes {
                if {[lindex $low 0] ne $below} continue
                foreach high $shapes {
                    if {[lindex $high 0] ne $above} continue
                    if {[lindex $low 3] <= [lindex $high 1] || [lindex $high 3] <= [lindex $low 1]} continue
                    set closest [expr {min($closest, [lindex $high 2] - [lindex $low 4])}]
                    set rule [lindex $low 5]
                }
            }
            if {$closest == 1e12} continue
            lappend gap_notes [format "%s %.3f um (rule %.3f)" $layer [um $closest] [um $rule]]
            if {$closest < $rule} {
                lappend gap_faults [format "%s and %s: %s obstructions %.3f um apart, rule %.3f um" \
                    [$below getName] [$above getName] $layer [um $closest] [um $rule]]
            }
        }
        lappend gap_notes [format "%s strips %.3f um apart" $side [um $gap]]

        # The macro's NWell reaches its edge, which its LEF does not show, so
        # facing strips keep the kit's PWell width between NWells of
        # different nets (STRIP_WELL_GAP)
        set well_gap [expr {round([optional STRIP_WELL_GAP 0] * $dbu)}]
        if {$gap < $well_gap} {
            lappend gap_faults [format "%s and %s: %.3f um apart, under the %.3f um of PWell between their NWells" \
                [$below getName] [$above getName] [um $gap] [um $well_gap]]
        }
    }
}
if {[llength $gap_notes] || [llength $gap_faults]} {
    result strip_gaps [expr {![llength $gap_faults]}] \
        [expr {[llength $gap_faults] ? [join [lrange $gap_faults 0 5] "; "] : [join [lsort -unique $gap_notes] ", "]}]
}

# ==============================================================================
# Pins by edge
# ==============================================================================

# The interface table of the plan, first match wins
set edges {
    {fmb_in\[*} west {pix_*} west clk_core west rst_core_n west
    {fmb_out\[*} east {mask_*} east
    {me_*} north
    {cfg_*} south clk_cfg south rst_cfg_n south {scan_*} south test_mode south
}
set pin_faults {}
set bus_low 1e12
set bus_high -1e12
set bus_layers [dict create]
set bus_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} { lappend pin_faults "$name has no edge in the plan"; continue }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend pin_faults "$name is not placed"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} { lappend pin_faults "$name is on TopMetal2" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    if {$edge ne $expected} { lappend pin_faults "$name is on the $edge edge, not $expected" }
    if {[string match fmb_* $name]} {
        set bus_low [expr {min($bus_low, [$box yMin])}]
        set bus_high [expr {max($bus_high, [$box yMax])}]
        dict incr bus_layers $layer
        regexp {\[([0-9]+)\]} $name -> bit
        lappend bus_pins [list $name $bit [$box yMin] [$box yMax]]
    }
}

# The through bus stands inside the corridor between the inner strips of
# the stacks, at least BUS_PIN_CLEARANCE from either strip, on Metal3 and
# Metal5.
set west_stack [lsort -increasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $stacks west]]
set corridor_low [[[lindex $west_stack 1] getBBox] yMax]
set corridor_high [[[lindex $west_stack 2] getBBox] yMin]
set clearance [expr {round([setting BUS_PIN_CLEARANCE] * $dbu)}]
set bus_place "in the corridor"
if {$bus_plan eq "corridor"} {
    if {$bus_low < $corridor_low + $clearance || $bus_high > $corridor_high - $clearance} {
        lappend pin_faults [format "through bus from y %.2f to %.2f um leaves the band %.2f to %.2f um" \
            [um $bus_low] [um $bus_high] [um [expr {$corridor_low + $clearance}]] [um [expr {$corridor_high - $clearance}]]]
    }
} else {
    # Bits 0 to 143 in the south channels' band, the rest in the north's
    set channel_bands [list \
        [expr {[[[lindex $west_stack 0] getBBox] yMax] + $clearance}] [expr {[[[lindex $west_stack 1] getBBox] yMin] - $clearance}] \
        [expr {[[[lindex $west_stack 2] getBBox] yMax] + $clearance}] [expr {[[[lindex $west_stack 3] getBBox] yMin] - $clearance}]]
    set half [expr {[llength $bus_pins] / 4}]
    foreach pin $bus_pins {
        lassign $pin name bit low high
        set band [expr {$bit < $half ? 0 : 1}]
        lassign [lrange $channel_bands [expr {2 * $band}] [expr {2 * $band + 1}]] band_lo band_hi
        if {$low < $band_lo || $high > $band_hi} {
            lappend pin_faults [format "%s at y %.2f um leaves the %s channels' band %.2f to %.2f um" \
                $name [um $low] [expr {$band ? "north" : "south"}] [um $band_lo] [um $band_hi]]
        }
    }
    set bus_place [format "in the south and north channels (bits 0 to %d and %d to %d)" [expr {$half - 1}] $half [expr {2 * $half - 1}]]
}
foreach layer [lsort [dict keys $bus_layers]] {
    if {$layer ni {Metal3 Metal5}} { lappend pin_faults "[dict get $bus_layers $layer] through-bus pins on $layer" }
}
result pin_edges [expr {![llength $pin_faults]}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : \
    [format "every port on its edge, through bus from y %.2f to %.2f um %s on %s" [um $bus_low] [um $bus_high] $bus_place [join [lsort [dict keys $bus_layers]] " and "]]}]

# ==============================================================================
# Through-bus stages
# ==============================================================================

# Every flop of stage A stands within BUS_STAGE_LENGTH of the west core edge
# and every flop of stage B within it of the east core edge, both inside the
# corridor, or inside the pin channels when the bus runs there.
set stage_faults {}
set stage_counts [dict create stage_a 0 stage_b 0]
set stage_reach [dict create stage_a 0 stage_b 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_through_bus.stage_* $name] || [$inst findITerm CLK] eq "NULL"} continue
    set stage [expr {[string match u_through_bus.stage_a* $name] ? "stage_a" : "stage_b"}]
    dict incr stage_counts $stage
    set box [$inst getBBox]
    set reach [expr {$stage eq "stage_a" ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]
    if {$reach > [dict get $stage_reach $stage]} { dict set stage_reach $stage $reach }
    if {$reach > $stage_length} {
        lappend stage_faults [format "%s stands %.2f um from its core edge" $name [um $reach]]
    }
    if {$bus_plan eq "corridor" && ([$box yMin] < $corridor_low || [$box yMax] > $corridor_high)} {
        lappend stage_faults [format "%s at y %.2f um is outside the corridor" $name [um [$box yMin]]]
    }
    if {$bus_plan eq "channels"} {
        set inside 0
        foreach {lower upper} {0 1 2 3} {
            if {[$box yMin] >= [[[lindex $west_stack $lower] getBBox] yMax] && [$box yMax] <= [[[lindex $west_stack $upper] getBBox] yMin]} { set inside 1 }
        }
        if {!$inside} { lappend stage_faults [format "%s at y %.2f um is outside the pin channels" $name [um [$box yMin]]] }
    }
}
foreach stage {stage_a stage_b} {
    if {[dict get $stage_counts $stage] != 288} { lappend stage_faults "[dict get $stage_counts $stage] flops of $stage, expected 288" }
}
result bus_stages [expr {![llength $stage_faults]}] [expr {[llength $stage_faults] ? [join [lrange $stage_faults 0 5] "; "] : \
    [format "288 flops of stage A within %.2f um of the west core edge, 288 of stage B within %.2f um of the east, limit %.0f um" \
        [um [dict get $stage_reach stage_a]] [um [dict get $stage_reach stage_b]] [setting BUS_STAGE_LENGTH]]}]

# ==============================================================================
# Scan chains
# ==============================================================================

# Repair may put buffers and inverters into a scan link. Loads of a net are
# followed through both: {{iterm inverted} ...} and {{port inverted} ...}.
# A scan data gate of the low-power layout passes one input when its other
# input, a scan enable, is high, as in shift. Timing repair may swap the
# two inputs of the AND and rename it (remap*), so a gate is known by its
# function, not by its name.
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [list [$inst findITerm X] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [$inst findITerm Y] 1] }
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_and2_* $master] && $pin in {A B}} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
        if {[scan_enable_net [[$inst findITerm $other] getNet]]} { return [list [$inst findITerm X] 0] }
    }
    return {}
}

# True if the net is scan_en, through buffers and an even count of inverters
proc scan_enable_net {net} {
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return [expr {!$inverted}] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
        }
        set net $next
    }
    return 0
}

proc loads_through_repeaters {net} {
    set loads {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set repeater [repeater_output $iterm]
            if {[llength $repeater]} {
                lassign $repeater out flips
                if {[$out getNet] ne "NULL"} { lappend pending [list [$out getNet] [expr {$inverted ^ $flips}]] }
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    list $loads $ports
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                if {[$driver findITerm $pin] ne "NULL"} { set next [[$driver findITerm $pin] getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops [$inst getName]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend plain_flops [$inst getName]
    }
}

set chain_faults {}
set inverted_chains {}
set lengths [dict create]
set seen [dict create]
set cfg_chains [setting SCAN_CFG_CHAINS]
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    set expected_clock [expr {$chain in $cfg_chains ? "clk_cfg" : "clk_core"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] is not connected"; continue }
    set net [$bterm getNet]
    set flops {}
    set ended 0
    set parity 0
    while {!$ended} {
        lassign [loads_through_repeaters $net] loads ports
        set next {}
        foreach load $loads {
            lassign $load iterm inverted
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [list [$iterm getInst] $inverted] }
        }
        set out [lsearch -exact -inline -index 0 $ports "scan_out\[$chain\]"]
        if {[llength $out] && ![llength $next]} {
            set parity [expr {$parity ^ [lindex $out 1]}]
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after [llength $flops] flops ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] inst inverted
        set parity [expr {$parity ^ $inverted}]
        if {[dict exists $seen [$inst getName]]} { lappend chain_faults "chain $chain loops at [$inst getName]"; break }
        dict set seen [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $chain stops at [$inst getName]"; break }
    }
    if {$ended && $parity} { lappend inverted_chains $chain }
    if {!$ended} continue
    dict set lengths $chain [llength $flops]
    foreach inst $flops {
        set clock [clock_port $inst]
        if {$clock ne $expected_clock} {
            lappend chain_faults "chain $chain holds [$inst getName] on [expr {$clock eq "" ? "no clock" : $clock}], expected $expected_clock"
            break
        }
    }
    set last [[lindex $flops end] getName]
    if {[regexp {stage1[^.]*$} $last]} { lappend chain_faults "chain $chain ends on the first stage $last" }
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set name [[lindex $flops $i] getName]
        if {[regexp {stage1([^.]*)$} $name -> tail]} {
            regsub {stage1([^.]*)$} $name {stage2\1} partner
            if {[[lindex $flops [expr {$i + 1}]] getName] ne $partner} {
                lappend chain_faults "first stage $name is not followed by its second stage"
            }
        }
    }
}

# A spare flop stays out of the chains while its clock is tied low.
proc tied_spare {block name} {
    if {![string match spare_* $name]} { return 0 }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# With SPARE_FLOP_CLOCK sink its clock is on the tree instead, and its data
# pins must then all be on a spare group's tie-low net.
proc held_spare {block name} {
    if {![string match spare_* $name]} { return 0 }
    set inst [$block findInst $name]
    foreach pin {D SCD SCE RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match spare_* [$driver getName]]
                && [string match *tielo* [[$driver getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

set spare_clock [setting SPARE_FLOP_CLOCK]
if {$spare_clock ni {tied sink}} { error "check_floorplan: SPARE_FLOP_CLOCK is $spare_clock, not tied or sink" }
set spare_flops 0
foreach name $scan_flops {
    if {[dict exists $seen $name]} continue
    if {[tied_spare $block $name]} { incr spare_flops; continue }
    if {$spare_clock eq "sink" && [held_spare $block $name]} { incr spare_flops; continue }
    lappend chain_faults "$name is in no chain"
}
if {[llength $plain_flops]} { lappend chain_faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" }

# Lengths within a domain may differ by two flops or 1%, the synchronizer
# pairs being stitched as one unit.
foreach clock {clk_core clk_cfg} {
    set domain {}
    dict for {chain length} $lengths {
        if {($chain in $cfg_chains) == ($clock eq "clk_cfg")} { lappend domain $length }
    }
    if {![llength $domain]} continue
    set spread [expr {[tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain]}]
    if {$spread > max(2, 0.01 * [tcl::mathfunc::max {*}$domain])} {
        lappend chain_faults "$clock chains range from [tcl::mathfunc::min {*}$domain] to [tcl::mathfunc::max {*}$domain] flops"
    }
}
result scan_chains [expr {![llength $chain_faults] && [dict size $lengths] == [setting SCAN_CHAINS]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "[dict size $lengths] chains, [expr {[llength $scan_flops] - $spare_flops}] scan flops, lengths [dict values $lengths], $spare_flops spare flops outside them, inverting: [expr {[llength $inverted_chains] ? $inverted_chains : "none"}]"}]

# ==============================================================================
# Routing layers
# ==============================================================================

# Signals stay at or below TopMetal1, and the grid draws nothing on TopMetal2.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set layer_faults {}
foreach name [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { lappend layer_faults "routing layer $name is above TopMetal1" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { lappend layer_faults "[$net getName] has TopMetal2 shapes" }
        }
    }
}
result routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join [lsort -unique $layer_faults] "; "] : "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], no TopMetal2"}]

if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks passed"
