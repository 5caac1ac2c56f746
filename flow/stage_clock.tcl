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
    set pins {}
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} { lappend pins [$inst getName]/CLK }
    }
    if {[llength $pins] != 288} { error "stage_clock: [llength $pins] flops in bus_$stage, expected 288" }

    # The tree builder keeps a buffer that is put in by hand only when it is
    # marked dont_touch.
    set buffer [insert_buffer -buffer_cell $::env(STAGE_CLOCK_CELL) -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name ${stage}_clock -net_name ${stage}_clock]
    set_dont_touch $buffer
    puts [format "stage_clock: %s branch buffer %s at (%.1f, %.1f) um drives %d flops" \
        $stage [get_full_name $buffer] $x $y [llength $pins]]
}
detailed_placement
