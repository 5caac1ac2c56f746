# ------------------------------------------------------------------------------
# utilization.tcl : standard-cell area over the core less the macros
# ------------------------------------------------------------------------------
# openroad -exit -no_init scripts/utilization.tcl with LEF_FILES and DEF_FILE
# set prints the figures, also to UTILIZATION_OUT if set; check_floorplan.tcl
# sources it for the proc alone.
#
# Seen to fail on a bad input: the floorplan DEF with its ROW lines deleted
# stops with "no rows, so no core area" (runs/flow-checks.rst).

# Returns core, macro and standard-cell areas in um2 and the utilization in
# percent. Fill and tap cells do not count; the kit has no taps.
proc utilization {} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "utilization: no design loaded" }
    if {![llength [$block getRows]]} { error "utilization: no rows, so no core area" }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    if {$core_area <= 0} { error "utilization: no core area" }
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set free [expr {$core_area - $macro_area}]
    if {$free <= 0} { error "utilization: the macros fill the core" }
    dict create core_um2 $core_area macro_um2 $macro_area cell_um2 $cell_area cells $cells \
        utilization_pct [expr {100.0 * $cell_area / $free}]
}

if {![info exists ::utilization_proc_only]} {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_def $::env(DEF_FILE)
    set figures [utilization]
    set lines [lmap {name value} $figures { format "%-16s %12.1f" $name $value }]
    puts [join $lines \n]
    if {[info exists ::env(UTILIZATION_OUT)]} {
        set handle [open $::env(UTILIZATION_OUT) w]
        puts $handle [join $lines \n]
        close $handle
    }
}
