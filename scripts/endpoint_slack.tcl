# ------------------------------------------------------------------------------
# endpoint_slack.tcl : worst slack of every timing endpoint
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, SDC_FILE, CHECK (max or min), CSV_FILE,
# and SPEF_FILE for extracted parasitics or RC_FILE for the placement estimate
# (with RC_CORNER where the file scales it by corner).

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The SDC places its port delays at the tree's mean arrival, which it reads
# from the parasitics, so these come first. They are read again after the
# SDC, whose set_load would otherwise not reach extracted port nets.
proc load_parasitics {} {
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
    } else {
        source $::env(RC_FILE)
        estimate_parasitics -placement
    }
}

load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_parasitics

# A net that the SPEF misses would be timed without wires. A driver with no
# load has no wire to extract, so only drivers that reach a load count.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
        error "endpoint_slack: cannot read the annotation report: $annotation"
    }
    set missing 0
    set unloaded 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {Found \d+ (partially )?unannotated} $line]} {
            set section $line
            continue
        }
        set name [string trim $line]
        if {$name eq "" || ![string match "*Found*unannotated*" $section]} { continue }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "endpoint_slack: cannot find unannotated driver $name" }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne ""} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] { incr loads }
            foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] { incr loads }
        }
        if {$loads == 0} { incr unloaded } else { incr missing }
    }
    if {$missing + $unloaded != $listed + $partial} {
        error "endpoint_slack: read [expr {$missing + $unloaded}] unannotated drivers of [expr {$listed + $partial}] reported"
    }
    if {$missing} {
        error "endpoint_slack: $missing drivers with loads have no parasitics in $::env(SPEF_FILE)"
    }
    puts "endpoint_slack: $unloaded drivers without a load have no parasitics, as expected"
}

# ==============================================================================
# Endpoints
# ==============================================================================

set check $::env(CHECK)
if {$check ni {max min}} { error "endpoint_slack: CHECK is max or min, not $check" }
set csv [open $::env(CSV_FILE) w]
puts $csv "endpoint,slack_ns"
set count 0
set unconstrained 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr unconstrained
        continue
    }
    puts $csv "[get_full_name $pin],[format %.4f $slack]"
    incr count
}
close $csv
puts "endpoint_slack: $count endpoints timed ($check), $unconstrained without a $check check, worst [sta::format_time [sta::worst_slack_cmd $check] 3] ns"
