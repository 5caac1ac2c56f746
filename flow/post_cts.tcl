# ------------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_clock.tcl]

# ==============================================================================
# Through-bus stage branches
# ==============================================================================

# The tree's cells behind each stage's own buffer that drive into the
# stage's region join it, leaves first, each at the middle of what it
# drives, so that legalizing keeps them beside their flops. Cells more than
# 50 um outside the region, on the way along the corridor, stay where the
# tree put them.
set block [ord::get_db_block]

proc branch_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} continue
        set below [[$inst findITerm X] getNet]
        set cells [concat $cells [branch_cells $below] [list $inst]]
    }
    return $cells
}

foreach stage {stage_a stage_b} {
    set group [$block findGroup bus_$stage]
    set net NULL
    foreach inst [$block getInsts] {
        if {[string match ${stage}_clock* [$inst getName]]} { set net [[$inst findITerm X] getNet] }
    }
    if {$net eq "NULL"} { error "post_cts: no branch buffer ${stage}_clock" }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set cells {}
    set margin [expr {50 * [$block getDbUnitsPerMicron]}]
    foreach inst [branch_cells $net] {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin} continue
        set x 0
        set y 0
        set loads 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr loads
        }
        set x [expr {$x / $loads}]
        set y [expr {$y / $loads}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        $inst setLocation $x $y
        $group addInst $inst
        lappend cells $inst
    }
    puts "post_cts: [llength $cells] tree cells behind [$net getName] joined bus_$stage"
}
detailed_placement

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
