# ------------------------------------------------------------------------------
# stage_clock.tcl : own clock branch for each through-bus stage
# ------------------------------------------------------------------------------

# Clustered with the rest of the block, the stage flops hung below tree
# buffers in the pin channels, whose wires ran round the strips into the
# corridor, and their leaf buffers were legalized outside the full stage
# regions. They became the latest sinks of clk_core. Each stage gets a
# buffer of its own where the corridor meets the middle column, beside the
# tree's trunk, so that the tree builds and balances a branch for the
# stage's flops alone and leads it straight along the corridor.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [stack_geometry]
set block [ord::get_db_block]

lassign [dict get $geometry corridor] corridor_lo corridor_hi
set y [expr {($corridor_lo + $corridor_hi) / 2}]
set inset $::env(STAGE_CLOCK_INSET)
set taps [list \
    stage_a [expr {[dict get $geometry west_x] + [dict get $geometry width] + $inset}] \
    stage_b [expr {[dict get $geometry east_x] - $inset}]]

# With the stages at the outer ends of the pin channels, each buffer stands
# in its margin between the two channel ends that it clocks.
if {$::env(BUS_PLAN) eq "channels"} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set taps [list \
        stage_a [expr {[$core xMin] / double($dbu) + $inset}] \
        stage_b [expr {[$core xMax] / double($dbu) - $inset}]]
}

foreach {stage x} $taps {
    set group [$block findGroup bus_$stage]
    if {$group eq "NULL"} { error "stage_clock: no group bus_$stage" }
    set flops {}
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    if {[llength $flops] != 288} { error "stage_clock: [llength $flops] flops in bus_$stage, expected 288" }

    # In the channels a stage stands in two bands 530 um apart, and one
    # buffer between them made the stage's branch deeper than the rest of
    # the tree, so each band gets a buffer of its own at its middle.
    set branches [list ${stage}_clock $y $flops]
    if {$::env(BUS_PLAN) eq "channels"} {
        set branches {}
        set index 0
        foreach box [[$group getRegion] getBoundaries] {
            set members [lmap inst $flops {
                lassign [$inst getLocation] flop_x flop_y
                if {$flop_y < [$box yMin] || $flop_y >= [$box yMax]} continue
                set inst
            }]
            lappend branches ${stage}_clock_$index [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $members
            incr index
        }
    }

    # The tree builder keeps a buffer that is put in by hand only when it is
    # marked dont_touch.
    set driven 0
    foreach {name branch_y members} $branches {
        set pins [lmap inst $members { string cat [$inst getName] /CLK }]
        set buffer [insert_buffer -buffer_cell $::env(STAGE_CLOCK_CELL) -load_pins [get_pins $pins] \
            -location [list $x $branch_y] -buffer_name $name -net_name $name]
        set_dont_touch $buffer
        incr driven [llength $pins]
        puts [format "stage_clock: %s branch buffer %s at (%.1f, %.1f) um drives %d flops" \
            $stage [get_full_name $buffer] $x $branch_y [llength $pins]]
    }
    if {$driven != 288} { error "stage_clock: the branches of $stage drive $driven flops, expected 288" }
}
detailed_placement
