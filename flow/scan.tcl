# ------------------------------------------------------------------------------
# scan.tcl : scan cell pairs and clock domains
# ------------------------------------------------------------------------------

# {plain scan} master names from the generated list
proc scan_pairs {} {
    set handle [open [file join $::env(PROJECT_DIR) setup scan_pairs.txt]]
    set pairs {}
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend pairs [lindex $line 0] [lindex $line 1]
    }
    close $handle
    if {![llength $pairs]} { error "scan: setup/scan_pairs.txt is empty" }
    return $pairs
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates; empty if none does.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach name {CLK A} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
