# ------------------------------------------------------------------------------
# bus_stages.tcl : through-bus register stages at the corridor's ends
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Stage A fills the west end of the corridor and stage B the east end, each
# over BUS_STAGE_LENGTH from the core edge. With the bus in the pin channels
# (BUS_PLAN channels) each stage takes the outer ends of both channels
# instead. The regions only hold their own stage's flops in; other cells
# may share them, so that the tree's and the repairs' buffers can stand
# beside the flops.
set plan $::env(BUS_PLAN)
set length [expr {round($::env(BUS_STAGE_LENGTH) * $dbu)}]
switch $plan {
    corridor { set bands [list [dict get $geometry corridor]] }
    channels { set bands [lmap {name band} [dict get $geometry channels] { set band }] }
    default  { error "bus_stages: unknown BUS_PLAN $plan" }
}

# Other cells never enter a region, so in the channels each stage takes
# only BUS_STAGE_ROWS rows at the middle of the channel, on the row grid,
# and the channels' rows along the SRAM pins stay open to the rest.
if {$plan eq "channels" && [info exists ::env(BUS_STAGE_ROWS)]} {
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set core_lo [expr {[$core yMin] / double($dbu)}]
    set bands [lmap band $bands {
        lassign $band band_lo band_hi
        set first [expr {round((($band_lo + $band_hi) / 2 - $::env(BUS_STAGE_ROWS) * $row_height / 2 - $core_lo) / $row_height)}]
        set low [expr {$core_lo + $first * $row_height}]
        list $low [expr {$low + $::env(BUS_STAGE_ROWS) * $row_height}]
    }]
}

set stages [list \
    stage_a [$core xMin] [expr {[$core xMin] + $length}] \
    stage_b [expr {[$core xMax] - $length}] [$core xMax]]

foreach {stage x_lo x_hi} $stages {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_through_bus.${stage}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend members $inst
        }
    }
    if {[llength $members] != 288} { error "bus_stages: [llength $members] flops of $stage found, expected 288" }

    set region [odb::dbRegion_create $block bus_$stage]
    $region setRegionType INCLUSIVE
    foreach band $bands {
        lassign $band band_lo band_hi
        odb::dbBox_create $region $x_lo [expr {round($band_lo * $dbu)}] $x_hi [expr {round($band_hi * $dbu)}]
        puts [format "bus_stages: %s in x %.2f to %.2f, y %.2f to %.2f um" $stage \
            [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}] $band_lo $band_hi]
    }
    set group [odb::dbGroup_create $region bus_$stage]
    foreach inst $members { $group addInst $inst }
    puts "bus_stages: $stage holds [llength $members] flops"
}
if {$plan eq "channels"} return

# ==============================================================================
# Corridor between the stages and the middle column
# ==============================================================================

# The strips block Metal1 to Metal4, so a cell between them can reach the
# rest of the block only along the corridor, whose tracks the bus needs.
# Global placement keeps logic out of it up to the stacks' inner edges. The
# blockage is soft, so that the repeaters of the bus's own long wires can
# still stand along them.
set west_inner [dict get $geometry west_x]
set east_inner [dict get $geometry east_x]
set width [dict get $geometry width]
lassign [dict get $geometry corridor] corridor_lo corridor_hi
set y_lo [expr {round($corridor_lo * $dbu)}]
set y_hi [expr {round($corridor_hi * $dbu)}]
set blocked [list \
    [expr {[$core xMin] + $length}] [expr {round(($west_inner + $width) * $dbu)}] \
    [expr {round($east_inner * $dbu)}] [expr {[$core xMax] - $length}]]
foreach {x_lo x_hi} $blocked {
    set blockage [odb::dbBlockage_create $block $x_lo $y_lo $x_hi $y_hi]
    $blockage setSoft
    puts [format "bus_stages: soft blockage in x %.2f to %.2f um of the corridor" [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}]]
}
