# ------------------------------------------------------------------------------
# sram_clock.tcl : SRAM clock pins taken early up their tree branch
# ------------------------------------------------------------------------------

# The tree gives the SRAM clock pins buffers of their own at its lowest
# levels. Taking SRAM_CLOCK_LEAD of them out clocks the macros early, which
# the read path gains and the plan allows (up to 0.5 ns before the capture
# registers); global routing had made the macros' clock later than their
# capture registers'. A buffer that also drives registers stays.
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
