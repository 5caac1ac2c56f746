# ------------------------------------------------------------------------------
# chain_report.tcl : scan chain lengths in the stitch step's format
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow scan.tcl]

# The flop that drives a chain net, through buffers and delay cells
proc driving_flop {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isSequential]} { return $driver }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return NULL }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# The same lines as the stitch step's report, read by the scan shift check
proc write_chain_report {block ports path} {
    set report [open $path w]
    foreach port [lsort -dictionary $ports] {
        regexp {\[(\d+)\]} $port -> chain
        set flops {}
        set flop [driving_flop [[$block findBTerm $port] getNet]]
        while {$flop ne "NULL" && [llength $flops] < 10000} {
            set flops [linsert $flops 0 $flop]
            set flop [driving_flop [[$flop findITerm SCD] getNet]]
        }
        if {![llength $flops]} { error "chain_report: no flop drives $port" }
        set head [[[lindex $flops 0] findITerm SCD] getNet]
        while {![llength [$head getBTerms]]} {
            set driver NULL
            foreach iterm [$head getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} break
            set head [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        }
        if {[lmap bterm [$head getBTerms] { $bterm getName }] ne [list "scan_in\[$chain\]"]} {
            error "chain_report: chain $chain does not start at scan_in\[$chain\]"
        }
        puts $report [format "scan_stitch: chain %2d %-8s %5d flops, first %s, last %s" $chain \
            [clock_source [[lindex $flops 0] findITerm CLK]] [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
    close $report
}
