# ------------------------------------------------------------------------------
# spares.tcl : spare cell groups placed by register density
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [scan_pairs]]

# ==============================================================================
# Registers of each region
# ==============================================================================

# A region is where the registers of its units were placed; the groups of a
# region go where its registers are densest.
set regions {
    configuration {u_cfg_regs.* u_cfg_cdc.* u_reset_cfg.*}
    classifier    {u_classifier.* u_state_store.*}
    filter        {u_boundary_filter.*}
    window        {u_pixel_in.* u_line_buffer.* u_window.* u_gradient.* u_reset_core.*}
    statistics    {u_block_stats.*}
    stage_a       {u_through_bus.stage_a*}
    stage_b       {u_through_bus.stage_b*}
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    foreach {region patterns} $regions {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1; break }
        }
        if {$matched} { dict lappend registers $region $point; break }
    }
}
foreach {region patterns} $regions {
    if {![dict exists $registers $region]} { error "spares: no register of region $region ($patterns)" }
}

# ==============================================================================
# Group places: k-means of each region's registers
# ==============================================================================

proc nearest {point centres} {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    list $best $best_distance
}

# Starts from registers evenly spaced in x order, so that runs repeat, and
# ends on the register nearest each centre, which is a legal place.
proc group_places {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            set k [lindex [nearest $point $centres] 0]
            lassign [lindex $sums $k] sum_x sum_y members
            lset sums $k [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sum_x sum_y members
            lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
        }
        set centres $moved
    }
    set anchors {}
    foreach centre $centres {
        lappend anchors [lrange [lindex $points [lindex [nearest $centre $points] 0]] 0 1]
    }
    return $anchors
}

set per_group $::env(SPARE_REGISTERS_PER_GROUP)
set groups {}
foreach {region patterns} $regions {
    set points [dict get $registers $region]
    set count [expr {max(1, int(ceil([llength $points] / double($per_group))))}]
    set index 0
    foreach anchor [group_places $points $count] {
        lappend groups [list spare_${region}_$index $anchor]
        incr index
    }
    puts [format "spares: %-14s %5d registers, %2d groups" $region [llength $points] $count]
}

# ==============================================================================
# Reach: a further group at any register beyond SPARE_REACH
# ==============================================================================

proc farthest_register {registers groups} {
    set anchors [lmap group $groups { lindex $group 1 }]
    set farthest {0 {} {}}
    dict for {region points} $registers {
        foreach point $points {
            set distance [lindex [nearest $point $anchors] 1]
            if {$distance > [lindex $farthest 0]} { set farthest [list $distance $point $region] }
        }
    }
    return $farthest
}

# A layout that must keep another layout's count of groups
# (SPARE_GROUPS_LEAST) adds its further groups the same way, at the
# farthest register, until it has that many.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set least 0
if {[info exists ::env(SPARE_GROUPS_LEAST)] && $::env(SPARE_GROUPS_LEAST) ne ""} { set least $::env(SPARE_GROUPS_LEAST) }
while 1 {
    lassign [farthest_register $registers $groups] distance point region
    if {$distance <= $reach && [llength $groups] >= $least} break
    set index [llength [lsearch -all -glob [lmap group $groups { lindex $group 0 }] spare_${region}_*]]
    lappend groups [list spare_${region}_$index [lrange $point 0 1]]
    puts [format "spares: %-14s one more group at %s, %.1f um from the others" $region [lindex $point 2] [expr {$distance / $dbu}]]
}
puts [format "spares: farthest register %s at %.1f um from a group" [lindex $point 2] [expr {$distance / $dbu}]]

# ==============================================================================
# Clock of each group's flop
# ==============================================================================

# With SPARE_FLOP_CLOCK tied the flop's clock is tied low with its other
# inputs. With sink it takes the free-running clock of its region before the
# tree is built, so that the tree makes it a sink of a nearby leaf, and only
# its data stay tied low, which holds it in reset.
set flop_clock $::env(SPARE_FLOP_CLOCK)
if {$flop_clock ni {tied sink}} { error "spares: SPARE_FLOP_CLOCK is $flop_clock, not tied or sink" }
set domains {configuration clk_cfg}

# Clock gates are passed towards the port, so that a register behind one
# still names its domain's free-running net.
proc free_clock_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "GCLK"} { set gate [$other getInst] }
        }
        if {$gate eq ""} break
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

proc region_clock_net {block points domain anchor} {
    set best NULL
    set best_distance Inf
    foreach point $points {
        lassign $point x y name
        set distance [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}]
        if {$distance >= $best_distance} continue
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {[clock_source $clock_pin] ne $domain} continue
        set net [free_clock_net $clock_pin]
        if {$net eq "NULL"} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq "NULL"} { error "spares: no register on $domain near [lmap value $anchor { expr {$value / [$block getDbUnitsPerMicron]} }]" }
    return $best
}

# ==============================================================================
# Cells of each group, inputs tied low
# ==============================================================================

# One tie cell for every SPARE_TIE_FANOUT inputs keeps the cells' fanout
# limit. Gates and ties are dont_touch; flops stay free, because the tree
# builder stops on a dont_touch flop. Outputs are left open.
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set tie_pin [$mterm getName] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells 0
set ties 0
set untouched {}
set clocked {}

foreach group $groups {
    lassign $group prefix anchor
    lassign $anchor anchor_x anchor_y
    set inputs {}
    set offset 0
    foreach {master_name count} $::env(SPARE_CELLS) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            regsub {^sg13g2_} $master_name {} kind
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            $inst setLocation [expr {$anchor_x + $offset}] [expr {$anchor_y - $row_height}]
            $inst setPlacementStatus PLACED
            if {$master_name ni $scan_masters} { lappend untouched $inst }
            set offset [expr {$offset + [$master getWidth]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$flop_clock eq "sink" && $master_name in $scan_masters && [[$iterm getMTerm] getName] eq "CLK"} {
                    set region [regsub {^spare_(.*)_\d+$} $prefix {\1}]
                    set domain [expr {[dict exists $domains $region] ? [dict get $domains $region] : "clk_core"}]
                    set clock_net [region_clock_net $block [dict get $registers $region] $domain $anchor]
                    $iterm connect $clock_net
                    dict incr clocked [$clock_net getName]
                    continue
                }
                lappend inputs $iterm
            }
            incr cells
        }
    }
    set tie_count [expr {int(ceil([llength $inputs] / double($::env(SPARE_TIE_FANOUT))))}]
    for {set t 0} {$t < $tie_count} {incr t} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$t]
        $tie setLocation [expr {$anchor_x + $offset}] [expr {$anchor_y + $row_height}]
        $tie setPlacementStatus PLACED
        lappend untouched $tie
        set offset [expr {$offset + [$tie_master getWidth]}]
        set net [odb::dbNet_create $block ${prefix}_low_$t]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$t * $::env(SPARE_TIE_FANOUT)}] [expr {($t + 1) * $::env(SPARE_TIE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        lappend untouched $net
        incr ties
    }
}
global_connect
foreach object $untouched { $object setDoNotTouch 1 }
puts "spares: [llength $groups] groups, $cells cells and $ties ties"
dict for {net count} $clocked {
    puts "spares: $count spare flops on clock net $net"
}

