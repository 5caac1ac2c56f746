# ------------------------------------------------------------------------------
# placed.tcl : placed layout as DEF and wire loads per net
# ------------------------------------------------------------------------------

# ==============================================================================
# Port buffers of the through bus
# ==============================================================================

# Port buffering comes after the floorplan made the stage regions, so the
# buffers at fmb_in and fmb_out join their stage here and are legalized
# beside its flops. Left at their pins, the 288 buffers of each edge filled
# its first 40 um, and their pins took the vertical tracks that the bus and
# the west margin's traffic need there. Each buffer goes halfway between its
# pin and its flop instead.
set block [ord::get_db_block]

proc other_end {buffer} {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $buffer} { return [$other getInst] }
        }
    }
    return ""
}

foreach {pattern stage} {fmb_in* bus_stage_a fmb_out* bus_stage_b} {
    set group [$block findGroup $stage]
    if {$group eq "NULL"} { error "placed: no group $stage" }
    set joined 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match *buf* [[$inst getMaster] getName]]} continue
            set flop [other_end $inst]
            if {$flop eq ""} { error "placed: port buffer [$inst getName] drives nothing" }
            lassign [$bterm getFirstPinLocation] found pin_x pin_y
            lassign [$flop getLocation] flop_x flop_y
            $inst setLocation [expr {($pin_x + $flop_x) / 2}] [expr {($pin_y + $flop_y) / 2}]
            $group addInst $inst
            incr joined
        }
    }
    if {$joined != 288} { error "placed: $joined port buffers joined $stage, expected 288" }
}
detailed_placement

# ==============================================================================
# Timing repair to the placement margin
# ==============================================================================

# The flow's detailed placement reads the platform's table again, so the
# fitted one is read back before any estimate.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_def $::env(RESULTS_DIR)/3_place.def

# ==============================================================================
# Estimated wire capacitance of every signal net
# ==============================================================================

# Kept for the correlation of placement estimates with extraction of the
# routed block: slow corner, from the placement's estimate_parasitics. The
# extraction is nominal, so the record takes the table without the corners'
# scale (flow/rc_corners.tcl).
source [file join $::env(PROJECT_DIR) flow rc_table.tcl]
estimate_parasitics -placement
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
