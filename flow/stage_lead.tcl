# ------------------------------------------------------------------------------
# stage_lead.tcl : stage A branch clocked ahead of the block
# ------------------------------------------------------------------------------

# The through-bus inputs arrive at the block's mean clock arrival, so every
# bit of stage A that is clocked later than that mean needs hold delay, and
# those delay cells switch with the bus. Stage A's branch buffer is moved up
# its own branch until stage A is clocked STAGE_A_CLOCK_LEAD_NS to
# STAGE_A_CLOCK_LEAD_MAX_NS before the mean arrival of the clk_core
# registers. Stage B keeps its place in the tree, since an early stage B
# would need hold delay at the bus outputs instead. Uses arrival and
# output_driver of sram_clock.tcl.
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
set lead $::env(STAGE_A_CLOCK_LEAD_NS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of the clk_core registers, from every tenth flop
set sample {}
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[incr index] % 10} continue
    if {[clock_source $clock_pin] ne "clk_core"} continue
    lappend sample [arrival [$inst getName]/CLK]
}
set block_mean [expr {[tcl::mathop::+ {*}$sample] / double([llength $sample])}]

# A stage in two bands has a branch buffer for each, and the lead buffer
# feeds them all from the nets up the first one's branch.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match stage_a_clock* [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { error "stage_lead: no branch buffer stage_a_clock" }
set buffer [lindex $buffers 0]
set flops {}
foreach inst [[$block findGroup bus_stage_a] getInsts] {
    if {[[$inst getMaster] isSequential]} { lappend flops [$inst getName]/CLK }
}

proc stage_mean {flops} {
    set times [lmap pin $flops { arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Nets up the branch above the stage buffer, each with points along its run
# towards the stage, from the cell at its stage end to its driver
set candidates {}
set net [[$buffer findITerm A] getNet]
set below $buffer
while {$net ne "NULL"} {
    set driver [output_driver $net]
    if {$driver eq ""} break
    set tree_buffer [$driver getInst]
    if {![string match clkbuf* [$tree_buffer getName]]} break
    lassign [$below getLocation] x0 y0
    lassign [$tree_buffer getLocation] x1 y1
    foreach share {0 0.25 0.5 0.75 1} {
        set x [expr {round($x0 + $share * ($x1 - $x0))}]
        set y [expr {round($y0 + $share * ($y1 - $y0))}]
        lappend candidates $net $x $y [format "%s, %g of the way to %s" [$below getName] $share [$tree_buffer getName]]
    }
    set below $tree_buffer
    set net [[$tree_buffer findITerm A] getNet]
}

# The branch buffer is dont_touch from the stage before, so that the tree
# builder keeps it. A lead buffer on the tapped net feeds it, so that the
# trunk takes one small pin in place of the branch buffer's pin and wire,
# which slowed its other branches. Each net up the branch with room under
# the fanout limit is tried at five points from its stage end to its driver
# with each cell of STAGE_A_LEAD_CELLS, and the tap whose lead lies nearest
# the middle of STAGE_A_CLOCK_LEAD_NS and STAGE_A_CLOCK_LEAD_MAX_NS is kept.
# The lower bound keeps the bus inputs free of hold delay, and the upper one
# keeps stage A within the port skew limit of 0.5 ns. The leads of
# neighbouring nets lie up to 0.4 ns apart, and the points along a net and
# the smaller cell fill the gaps between them.
#
# A trunk that leaves the middle of the block and runs back to stage A gave
# no lead in the window from the drivers' ends, where the lead buffer drives
# the whole run back. Beside the cell that carries the branch on, it drives
# the same wire as from that cell's output and gains that cell's delay.
set before [stage_mean $flops]
set lead_max $::env(STAGE_A_CLOCK_LEAD_MAX_NS)
set masters {}
foreach cell $::env(STAGE_A_LEAD_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "stage_lead: no cell $cell" }
    lappend masters $master
}
set lead_buffer [odb::dbInst_create $block [lindex $masters 0] stage_a_lead]
set lead_net [odb::dbNet_create $block stage_a_lead_net]
$lead_net setSigType CLOCK
foreach branch $buffers {
    $branch setDoNotTouch 0
    set input [$branch findITerm A]
    $input disconnect
    $input connect $lead_net
}
[$lead_buffer findITerm X] connect $lead_net
set lead_input [$lead_buffer findITerm A]

proc tap {lead_buffer lead_input net x y} {
    if {[$lead_input getNet] ne "NULL"} { $lead_input disconnect }
    $lead_input connect $net
    $lead_buffer setLocation $x $y
    $lead_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

set middle [expr {($lead + $lead_max) / 2}]
set best ""
foreach master $masters {
    $lead_buffer swapMaster $master
    foreach {net x y place} $candidates {
        if {[$lead_input getNet] ne "NULL"} { $lead_input disconnect }
        if {[llength [$net getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE)} continue
        tap $lead_buffer $lead_input $net $x $y
        set gained [expr {$block_mean - [stage_mean $flops]}]
        puts [format "stage_lead: %s from %s at %s: stage A leads by %.3f ns" \
            [$master getName] [$net getName] $place $gained]
        if {$gained < $lead || $gained > $lead_max} continue
        if {$best eq "" || abs($gained - $middle) < abs([lindex $best 5] - $middle)} {
            set best [list $master $net $x $y $place $gained]
        }
    }
}
if {$best eq ""} {
    error [format "stage_lead: no net up the branch gives stage A a lead of %.2f to %.2f ns" $lead $lead_max]
}
lassign $best master net x y place
$lead_buffer swapMaster $master
tap $lead_buffer $lead_input $net $x $y
set tapped "[$net getName] at $place by [$master getName]"
foreach branch $buffers { $branch setDoNotTouch 1 }
set_dont_touch [get_cells stage_a_lead]
set after [stage_mean $flops]

# Tree buffers left without loads go, branch by branch upwards
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts [format "stage_lead: block mean %.3f ns, stage A %.3f ns before, %.3f ns now from %s, %d tree buffers taken out" \
    $block_mean $before $after $tapped $removed]
