# ------------------------------------------------------------------------------
# sram_clock.tcl : SRAM clock pins taken early up their tree branch
# ------------------------------------------------------------------------------

# The tree gives the SRAM clock pins buffers of their own at its lowest
# levels. Taking SRAM_CLOCK_LEAD of them out clocks the macros early, which
# the read path gains and the plan allows (up to 0.5 ns before the capture
# registers); global routing had made the macros' clock later than their
# capture registers'. A buffer that also drives registers stays.
#
# With SRAM_CLOCK_LEAD_NS set (the speed grade), each SRAM instead gets a
# buffer of its own (SRAM_CLOCK_CELL), driven from the latest net up its
# branch with room under the fanout limit that brings the SRAM's clock at
# least that lead before the mean of its capture registers (doc/physical.rst,
# macro clock plan).
set block [ord::get_db_block]

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} continue
    set net [[$inst findITerm A_CLK] getNet]
    if {$net eq "NULL"} { error "sram_clock: [$inst getName] has no clock net" }
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}

# ==============================================================================
# Lead in tree levels
# ==============================================================================

proc lead_by_levels {nets} {
    set removed 0
    foreach net $nets {
        for {set level 0} {$level < $::env(SRAM_CLOCK_LEAD)} {incr level} {
            set driver [output_driver $net]
            if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} break
            set buffer [$driver getInst]
            set parent [[$buffer findITerm A] getNet]
            if {$parent eq "NULL"} break
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} { lappend loads $iterm }
            }
            set macros [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock]} }]
            if {0 in $macros} break

            # The parent takes the loads in place of the buffer, within the
            # tree's fanout limit.
            set fanout [expr {[llength [$parent getITerms]] - 2 + [llength $loads]}]
            if {$fanout > $::env(CTS_CLUSTER_SIZE)} break
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $parent
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $parent
            incr removed
        }
    }
    puts "sram_clock: $removed tree buffers taken out ahead of [llength $nets] SRAM clock nets"
}

# ==============================================================================
# Lead in ns
# ==============================================================================

# Arrival midway between early and late at the slow corner, as the port
# budgets count it
proc arrival {pin} {
    set scene {}
    if {"slow" in [lmap scene [sta::scenes] { $scene name }]} { set scene {-scene slow} }
    with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> clock early late]} {
        error "sram_clock: no rising arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc registers_on {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set clock_pins [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pins]} { lappend found [get_full_name [lindex $clock_pins 0]] }
    }
    return [lsort -unique $found]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc lead_by_time {} {
    set block [ord::get_db_block]
    set lead $::env(SRAM_CLOCK_LEAD_NS)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Target of each SRAM first, then the taps, so that one tap does not
    # move the reference of the next SRAM
    set plan {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} continue
        set name [$inst getName]
        set outputs [get_pins $name/* -filter "direction == output"]
        set captures [registers_on [get_fanout -from $outputs -endpoints_only -flat]]
        if {![llength $captures]} { error "sram_clock: $name has no capture registers" }
        set reference [mean [lmap pin $captures { arrival $pin }]]
        set now [arrival $name/A_CLK]
        set target [expr {$reference - $lead}]

        # Nets up the SRAM's own branch, each with the arrival at its driver
        set candidates {}
        set net [[$inst findITerm A_CLK] getNet]
        while {$net ne "NULL"} {
            set driver [output_driver $net]
            if {$driver eq ""} break
            set buffer [$driver getInst]
            if {![string match clkbuf* [$buffer getName]]} break
            lappend candidates $net [arrival "[$buffer getName]/[[$driver getMTerm] getName]"]
            set net [[$buffer findITerm A] getNet]
        }
        lappend plan $inst $reference $now $target $candidates
    }

    # Each SRAM gets a clock buffer of its own beside its clock pin, so that
    # a long tap keeps a sharp edge at the macro (its read delay grows with
    # the clock's slew). The buffer starts on the deepest net up the branch
    # and moves up one net a round while its SRAM arrives later than the
    # target.
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
    if {$master eq "NULL"} { error "sram_clock: no cell $::env(SRAM_CLOCK_CELL)" }
    set buffers {}
    set index 0
    foreach {inst reference now target candidates} $plan {
        set clock_pin [$inst findITerm A_CLK]
        set old [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master sram_clock_$index]
        set net [odb::dbNet_create $block sram_clock_net_$index]
        $net setSigType CLOCK
        lassign [$clock_pin getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm X] connect $net
        lappend buffers $inst $buffer $target $candidates
        incr index
    }

    proc has_room {net} {
        expr {[llength [$net getITerms]] - 1 < $::env(CTS_CLUSTER_SIZE)}
    }
    set tapped {}
    foreach {inst buffer target candidates} $buffers {
        set input [$buffer findITerm A]
        foreach {net time} $candidates {
            if {![has_room $net]} continue
            $input connect $net
            break
        }
        if {[$input getNet] eq "NULL"} { error "sram_clock: no net with room up the branch of [$inst getName]" }
    }
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set late 0
        foreach {inst buffer target candidates} $buffers {
            set time [arrival "[$inst getName]/A_CLK"]
            if {$time <= $target} continue
            set input [$buffer findITerm A]
            set current [$input getNet]
            set at [lsearch -exact $candidates $current]
            foreach {net earlier} [lrange $candidates [expr {$at + 2}] end] {
                if {![has_room $net]} continue
                $input disconnect
                $input connect $net
                incr late
                break
            }
        }
        if {!$late} break
    }
    if {$late} { error "sram_clock: $late SRAMs still later than their target" }

    estimate_parasitics -placement
    foreach {inst reference now target candidates} $plan {
        set pin "[$inst getName]/A_CLK"
        puts [format "sram_clock: %s captures at %.3f ns, clock %.3f ns before, target %.3f ns, now %.3f ns" \
            [$inst getName] $reference $now $target [arrival $pin]]
    }
    foreach {inst buffer target candidates} $buffers {
        puts "sram_clock: [$buffer getName] for [$inst getName] driven from [[[$buffer findITerm A] getNet] getName]"
    }

    # Tree buffers left without loads go, branch by branch upwards
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    puts "sram_clock: [expr {[llength $plan] / 5}] SRAMs on buffers of their own, $removed tree buffers left without loads taken out"
}

if {[info exists ::env(SRAM_CLOCK_LEAD_NS)] && $::env(SRAM_CLOCK_LEAD_NS) ne ""} {
    lead_by_time
} else {
    lead_by_levels $nets
}
