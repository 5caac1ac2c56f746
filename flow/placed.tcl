# ------------------------------------------------------------------------------
# placed.tcl : placed layout as DEF and wire loads per net
# ------------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def

# ==============================================================================
# Estimated wire capacitance of every signal net
# ==============================================================================

# Kept for the correlation of placement estimates with extraction of the
# routed block: slow corner, from the placement's estimate_parasitics.
set scene [sta::cmd_scene]
foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} { set scene $candidate }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set csv [open $::env(RESULTS_DIR)/3_place_wire_cap.csv w]
puts $csv "net,pins,hpwl_um,wire_cap_ff"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set capacitance [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    puts $csv [format "%s,%d,%.2f,%.3f" [$net getName] [llength $xs] $hpwl $capacitance]
    incr count
}
close $csv
puts "placed: wire capacitance of $count signal nets in 3_place_wire_cap.csv"
