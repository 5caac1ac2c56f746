# ------------------------------------------------------------------------------
# endpoint_slack.tcl : worst slack of every timing endpoint
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, SDC_FILE, CHECK (max or min), CSV_FILE,
# and SPEF_FILE for extracted parasitics or RC_FILE for the placement estimate.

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

# A net that the SPEF misses would be timed without wires
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
        error "endpoint_slack: cannot read the annotation report: $annotation"
    }
    if {$missing || $partial} {
        error "endpoint_slack: $missing drivers without parasitics and $partial in part, from $::env(SPEF_FILE)"
    }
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
