# ------------------------------------------------------------------------------
# pins.tcl : pins by edge, following the interface table
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_w [expr {[$die xMax] / double($dbu)}]
set ::die_h [expr {[$die yMax] / double($dbu)}]
set slots [dict get $geometry slots]
set height [dict get $geometry height]

# Ports of a bus, bit 0 first, or single ports
proc ports {args} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $args {
        set found {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $glob $name]} { lappend found $name }
        }
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Evenly spaced targets for a group, centred on a coordinate
proc spread {names centre pitch} {
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set targets {}
    set index 0
    foreach name $names {
        lappend targets $name [expr {$first + $index * $pitch}]
        incr index
    }
    return $targets
}

# Places one edge: targets are sorted, pushed apart to the least pitch, and
# each pin goes to the die boundary on the nearest free track.
proc place_edge {edge layer least_pitch targets} {
    set order [lsort -real -stride 2 -index 1 $targets]
    set last -1e9
    foreach {name position} $order {
        set position [expr {max($position, $last + $least_pitch)}]
        set last $position
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die_w $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_h] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# ==============================================================================
# Through bus band
# ==============================================================================

# Bit n of fmb_in and fmb_out stands at the same height inside the corridor,
# so that each wire runs straight along it. Even bits take two of every
# three Metal3 tracks, and odd bits the Metal5 tracks clear of the grid's
# straps that cross the corridor. With the bus in the pin channels
# (BUS_PLAN channels), bits 0 to 143 take the south channels' band and the
# rest the north channels', and the Metal3 bits keep clear of the pixel and
# mask pins.
set track 0.42

proc strap_clear {y} {
    set block [ord::get_db_block]
    set core_lo [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
    set first [expr {$core_lo + $::env(STRAP_OFFSET)}]
    set pair [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
    set phase [expr {fmod($y - $first, $::env(STRAP_PITCH))}]
    if {$phase < 0} { set phase [expr {$phase + $::env(STRAP_PITCH)}] }
    expr {$phase > $pair + 0.5 && $phase < $::env(STRAP_PITCH) - 0.5}
}

# Tracks of a band, from its lower edge, outside the kept spans
proc bus_tracks {low high clear_straps skip_third {kept {}}} {
    set tracks {}
    set index 0
    for {set y [expr {ceil($low / 0.42) * 0.42}]} {$y <= $high} {set y [expr {$y + 0.42}]} {
        set free [expr {!$clear_straps || [strap_clear $y]}]
        foreach {kept_lo kept_hi} $kept {
            if {$y >= $kept_lo && $y <= $kept_hi} { set free 0 }
        }
        if {$free && !($skip_third && $index % 3 == 2)} { lappend tracks [expr {round($y * 1000) / 1000.0}] }
        incr index
    }
    return $tracks
}

# The pixel pins face the south pin channel of the west stack, the mask
# pins the north channel of the east stack.
set south_channel_mid [expr {([lindex $slots 10] + $height + [lindex $slots 7]) / 2}]
set north_channel_mid [expr {([lindex $slots 4] + $height + [lindex $slots 1]) / 2}]
set pixel_targets [spread [ports pix_valid pix_sof pix_eol {pix_cur[*]} {pix_prv[*]}] $south_channel_mid 1.68]
set mask_targets [spread [ports mask_valid mask_sof mask_eol {mask_class[*]}] $north_channel_mid 1.68]
proc span {targets} {
    set positions [lmap {name position} $targets { set position }]
    list [expr {[tcl::mathfunc::min {*}$positions] - 1.0}] [expr {[tcl::mathfunc::max {*}$positions] + 1.0}]
}
set kept [concat [span $pixel_targets] [span $mask_targets]]

set bus_in  [ports {fmb_in[*]}]
set bus_out [ports {fmb_out[*]}]
set bits [llength $bus_in]
switch $::env(BUS_PLAN) {
    corridor {
        set bands [list [dict get $geometry corridor] 0 $bits]
    }
    channels {
        set bands [list [dict get [dict get $geometry channels] south] 0 [expr {$bits / 2}] \
                        [dict get [dict get $geometry channels] north] [expr {$bits / 2}] $bits]
    }
    default { error "pins: unknown BUS_PLAN $::env(BUS_PLAN)" }
}

# Each layer's bits are spread evenly over its tracks
proc bus_targets {names tracks} {
    set step [expr {double([llength $tracks]) / [llength $names]}]
    set targets {}
    set index 0
    foreach name $names {
        lappend targets $name [lindex $tracks [expr {int($index * $step + $step / 2)}]]
        incr index
    }
    return $targets
}

set bus_targets [dict create west_Metal3 {} west_Metal5 {} east_Metal3 {} east_Metal5 {}]
foreach {band first last} $bands {
    lassign $band band_lo band_hi
    set band_lo [expr {$band_lo + $::env(BUS_PIN_CLEARANCE)}]
    set band_hi [expr {$band_hi - $::env(BUS_PIN_CLEARANCE)}]
    set metal3_tracks [bus_tracks $band_lo $band_hi 0 1 $kept]
    set metal5_tracks [bus_tracks $band_lo $band_hi 1 0]
    set half [expr {($last - $first) / 2}]
    foreach {layer tracks} [list Metal3 $metal3_tracks Metal5 $metal5_tracks] {
        if {[llength $tracks] < $half} {
            error [format "pins: the band %.2f to %.2f um holds %d %s tracks for %d bus bits" $band_lo $band_hi [llength $tracks] $layer $half]
        }
    }
    set even_in {}; set odd_in {}; set even_out {}; set odd_out {}
    for {set bit $first} {$bit < $last} {incr bit} {
        if {$bit % 2} {
            lappend odd_in [lindex $bus_in $bit]; lappend odd_out [lindex $bus_out $bit]
        } else {
            lappend even_in [lindex $bus_in $bit]; lappend even_out [lindex $bus_out $bit]
        }
    }
    dict lappend bus_targets west_Metal3 {*}[bus_targets $even_in $metal3_tracks]
    dict lappend bus_targets west_Metal5 {*}[bus_targets $odd_in $metal5_tracks]
    dict lappend bus_targets east_Metal3 {*}[bus_targets $even_out $metal3_tracks]
    dict lappend bus_targets east_Metal5 {*}[bus_targets $odd_out $metal5_tracks]
}

# ==============================================================================
# West: through bus in, pixel input, core clock and reset
# ==============================================================================

lassign [dict get $geometry corridor] corridor_lo corridor_hi
place_edge west Metal3 $track [dict get $bus_targets west_Metal3]
place_edge west Metal5 $track [dict get $bus_targets west_Metal5]
place_edge west Metal3 0.84 [concat $pixel_targets [spread [ports clk_core rst_core_n] [expr {$corridor_hi + 100}] 4.2]]

# ==============================================================================
# East: through bus out and mask
# ==============================================================================

place_edge east Metal3 $track [dict get $bus_targets east_Metal3]
place_edge east Metal5 $track [dict get $bus_targets east_Metal5]
place_edge east Metal3 0.84 $mask_targets

# ==============================================================================
# North: motion estimator link
# ==============================================================================

place_edge north Metal4 0.96 [spread [ports me_valid {me_result[*]} me_ready] [expr {$::die_w / 2}] 1.92]

# ==============================================================================
# South: register port, configuration clock and reset, test
# ==============================================================================

# Each scan chain's pins sit below the strip of the die that it covers; the
# clk_cfg chains and the enables sit beside the register port.
set scan_targets {}
set core_chains [expr {$::env(SCAN_CHAINS) - [llength $::env(SCAN_CFG_CHAINS)]}]
set strip [expr {$::die_w / $core_chains}]
set cfg_pins [ports cfg_req cfg_we {cfg_addr[*]} {cfg_wdata[*]} clk_cfg rst_cfg_n cfg_ack {cfg_rdata[*]}]
set cfg_half [expr {[llength $cfg_pins] * 1.44 / 2}]
set core_index 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$chain in $::env(SCAN_CFG_CHAINS)} {
        set side [expr {[lsearch $::env(SCAN_CFG_CHAINS) $chain] % 2 ? 1 : -1}]
        set centre [expr {$::die_w / 2 + $side * ($cfg_half + 6)}]
    } else {
        set centre [expr {($core_index + 0.5) * $strip}]
        incr core_index
    }
    lappend scan_targets {*}[spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $centre 1.92]
}

place_edge south Metal4 0.96 [concat \
    [spread $cfg_pins [expr {$::die_w / 2}] 1.44] \
    [spread [ports scan_en test_mode] [expr {$::die_w / 2 - $cfg_half - 14}] 1.92] \
    $scan_targets]

# Every port must now have a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] is not placed" }
}
