# ------------------------------------------------------------------------------
# bus_stages.tcl : through-bus register stages at the corridor's ends
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Stage A fills the west end of the corridor and stage B the east end, each
# over BUS_STAGE_LENGTH from the core edge. The regions only hold their own
# stage's flops in; other cells may share them, so that the tree's and the
# repairs' buffers can stand beside the flops.
lassign [dict get $geometry corridor] corridor_lo corridor_hi
set length [expr {round($::env(BUS_STAGE_LENGTH) * $dbu)}]
set y_lo [expr {round($corridor_lo * $dbu)}]
set y_hi [expr {round($corridor_hi * $dbu)}]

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
    odb::dbBox_create $region $x_lo $y_lo $x_hi $y_hi
    set group [odb::dbGroup_create $region bus_$stage]
    foreach inst $members { $group addInst $inst }
    puts [format "bus_stages: %s, %d flops in x %.2f to %.2f, y %.2f to %.2f um" $stage [llength $members] \
        [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}] $corridor_lo $corridor_hi]
}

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
set blocked [list \
    [expr {[$core xMin] + $length}] [expr {round(($west_inner + $width) * $dbu)}] \
    [expr {round($east_inner * $dbu)}] [expr {[$core xMax] - $length}]]
foreach {x_lo x_hi} $blocked {
    set blockage [odb::dbBlockage_create $block $x_lo $y_lo $x_hi $y_hi]
    $blockage setSoft
    puts [format "bus_stages: soft blockage in x %.2f to %.2f um of the corridor" [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}]]
}
