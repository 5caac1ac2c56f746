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

# A stage in two bands has a buffer for each, and a cell joins the band
# that it drives into.
foreach stage {stage_a stage_b} {
    set group [$block findGroup bus_$stage]
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match ${stage}_clock* [$inst getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
    if {![llength $nets]} { error "post_cts: no branch buffer ${stage}_clock" }
    set boxes [[$group getRegion] getBoundaries]
    set margin [expr {50 * [$block getDbUnitsPerMicron]}]
    foreach net $nets {
        set cells {}
        foreach inst [branch_cells $net] {
            lassign [$inst getLocation] x y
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
            lassign [$inst getLocation] place_x place_y
            foreach box $boxes {
                if {$place_x < [$box xMin] - $margin || $place_x > [$box xMax] + $margin} continue
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                $inst setLocation $x $y
                $group addInst $inst
                lappend cells $inst
                break
            }
        }
        puts "post_cts: [llength $cells] tree cells behind [$net getName] joined bus_$stage"
    }
}

# Clock nets over the fanout limit
# The tree builder clusters the sinks but may hang more than
# CTS_CLUSTER_SIZE branches on a clock port (clk_cfg drove 11 on one
# layout). Every load of such a net then moves behind one of a few new
# buffers of CLOCK_FANOUT_CELL, split by height, so that each branch gains
# the same delay and the skew stays as the tree built it.
proc clock_port_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}
set fanout_limit $::env(CTS_CLUSTER_SIZE)
foreach net [clock_port_nets $block] {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $fanout_limit} continue
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $loads]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set master [[ord::get_db] findMaster $::env(CLOCK_FANOUT_CELL)]
    if {$master eq "NULL"} { error "post_cts: no cell $::env(CLOCK_FANOUT_CELL)" }
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [$net getName]
        set buffer [odb::dbInst_create $block $master clkbuf_fanout_${group}_$name]
        set branch [odb::dbNet_create $block clknet_fanout_${group}_$name]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set_dont_touch [get_cells [$buffer getName]]
    }
    puts "post_cts: [llength $loads] loads of [$net getName] moved behind $groups buffers of $::env(CLOCK_FANOUT_CELL)"
}

# Stage A ahead of the block (flow/stage_lead.tcl)
if {[info exists ::env(STAGE_A_CLOCK_LEAD_NS)] && $::env(STAGE_A_CLOCK_LEAD_NS) ne ""} {
    source [file join [file dirname [info script]] stage_lead.tcl]
}
detailed_placement

# SRAM pin diodes
# The diodes count against the fanout limit, and global route rebuilt the
# nets into the SRAMs with small buffers after this stage had timed them.
# They are placed here first, so that this stage's repairs count them. The
# routing capacity that the script also sets only serves global route.
source [file join [file dirname [info script]] macro_antennas.tcl]

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Slow edges on long nets lost most to routing, so slews keep
# CTS_SLEW_MARGIN percent of their limit in hand from here on.
repair_design -slew_margin $::env(CTS_SLEW_MARGIN)
estimate_parasitics -placement

repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# Power recovery
# Cells on paths with slack beyond the stage's margin are sized down or
# lose their buffers (CTS_RECOVER_POWER percent of those paths).
if {[info exists ::env(CTS_RECOVER_POWER)] && $::env(CTS_RECOVER_POWER) ne ""} {
    repair_timing -recover_power $::env(CTS_RECOVER_POWER) -setup_margin $::env(CTS_SETUP_MARGIN)
    estimate_parasitics -placement
    repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================================
# Class margins
# ==============================================================================

# SRAM inputs and the paths from the reset pins lose more after the tree
# than CTS_SETUP_MARGIN covers, in repairs that this stage can't see
# (doc/physical.rst, stage margins). The repair takes one margin for every
# endpoint, so each class is held to its own margin here, and the stage
# stops if one still misses it after the class repair below.
proc worst_of {paths} {
    set worst {Inf ""}
    foreach {slack pin} $paths {
        if {$slack < [lindex $worst 0]} { set worst [list $slack $pin] }
    }
    return $worst
}

# Each class as its name, its paths as slack and endpoint, and its margin
proc class_list {} {
    set sram_paths {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MACRO_NAME)} {
            lappend sram_paths $slack [get_full_name $pin]
        }
    }
    set reset_paths {}
    foreach path [find_timing_paths -from [get_ports {rst_core_n rst_cfg_n}] -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
        lappend reset_paths [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    set classes [list "SRAM inputs" $sram_paths $::env(CTS_SRAM_INPUT_MARGIN) "reset paths" $reset_paths $::env(CTS_RESET_MARGIN)]

    # The read paths can't reach the stage's margin once the period is short
    # (the speed grade): with CTS_SRAM_CAPTURE_MARGIN set they keep one of
    # their own.
    if {[info exists ::env(CTS_SRAM_CAPTURE_MARGIN)] && $::env(CTS_SRAM_CAPTURE_MARGIN) ne ""} {
        set capture_paths {}
        foreach inst [get_cells -hierarchical -filter "ref_name == $::env(MACRO_NAME)"] {
            set outputs [get_pins [get_full_name $inst]/* -filter "direction == output"]
            foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1] {
                lappend capture_paths [get_property $path slack] [get_full_name [get_property $path endpoint]]
            }
        }
        lappend classes "SRAM capture" $capture_paths $::env(CTS_SRAM_CAPTURE_MARGIN)
    }
    return $classes
}

# Classes that miss their margin, each as its name and failing endpoints
proc class_faults {classes} {
    set faults {}
    foreach {class paths margin} $classes {
        if {![llength $paths]} { error "post_cts: no endpoint among the $class" }
        lassign [worst_of $paths] slack pin
        puts [format "post_cts: %s, %d endpoints, worst %.3f ns at %s, margin %.2f ns" \
            $class [expr {[llength $paths] / 2}] $slack $pin $margin]
        set failing {}
        foreach {slack pin} $paths {
            if {$slack < $margin} { lappend failing $pin }
        }
        if {[llength $failing]} { lappend faults $class $failing }
    }
    return $faults
}

# Class repair
# The placement's timing repair can leave a net of high fanout as a chain of
# small buffers, one behind the other, which hold repair then slows past a
# class margin (a reset path of 17 such buffers kept 1.138 ns against
# 1.6). Only where a class misses, the repair's buffers on its failing
# paths are taken out and those nets repaired again, so that a layout that
# meets its margins is built as before.
set faults [class_faults [class_list]]
if {[llength $faults]} {
    set names {}
    foreach {class pins} $faults {
        foreach pin $pins {
            foreach path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] {
                foreach point [get_property $path points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {$cell eq ""} continue
                    set name [get_full_name $cell]
                    if {![regexp {^(rebuffer|load_slew|fanout)[0-9]+$} $name]} continue
                    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
                    if {[lsearch -exact $names $name] < 0} { lappend names $name }
                }
            }
        }
    }
    puts "post_cts: [join [dict keys $faults] {, }] missed, [llength $names] repair buffers on their paths taken out"
    if {[llength $names]} {
        remove_buffers {*}$names
        estimate_parasitics -placement
        repair_design -slew_margin $::env(CTS_SLEW_MARGIN)
        estimate_parasitics -placement
        repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
    }
    set faults [class_faults [class_list]]
}
if {[llength $faults]} {
    set text {}
    foreach {class pins} $faults { lappend text "$class at [llength $pins] endpoints" }
    error "post_cts: class margins missed: [join $text {; }]"
}
