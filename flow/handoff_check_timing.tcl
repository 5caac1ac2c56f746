# ------------------------------------------------------------------------------
# handoff_check_timing.tcl : Liberty view against flat timing at the ports
# ------------------------------------------------------------------------------
# Seen to fail on a copy of the views whose slow func model kept the 5%
# derates, and on a func view labelled as shift, run as make handoff-checks
# HANDOFF_DIR=COPY.

# Each port is timed the same way in two sessions: once flat, on the
# physical netlist with sign-off's SPEF, and once on the Liberty view put in
# a wrapper. Both take the mode's case analysis, loads and port exceptions,
# a delay of 0 at every data port against each clock, and no derate. The
# clocks are propagated, so the view adds its own clock tree paths.

set tolerance        0.05
set median_tolerance 0.01

# The mode's clocks, case analysis, loads and exceptions from ports
set channel [open $::env(SDC_FILE)]
set clocks {}
set kept {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $line -> clock port]} {
        dict set clocks $clock $port
    } elseif {[regexp {^\s*(set_case_analysis|set_load)\s} $line]
              || [regexp {^\s*set_false_path\s.*-from\s+\[get_ports\s} $line]} {
        lappend kept $line
    }
}
close $channel
if {[dict size $clocks] == 0} { error "no clock read from $::env(SDC_FILE)" }

proc constrain {} {
    global clocks kept
    # The period only offsets every slack alike
    dict for {clock port} $clocks { create_clock -name $clock -period 50 [get_ports $port] }
    set_propagated_clock [all_clocks]
    foreach line $kept { eval $line }
    dict for {launch -} $clocks {
        dict for {capture -} $clocks {
            if {$launch ne $capture} { set_false_path -from [get_clocks $launch] -to [get_clocks $capture] }
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [dict values $clocks]} { lappend inputs $port }
    }
    dict for {clock -} $clocks {
        set_input_delay  0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
}

# Worst setup and hold slack through each data port, "-" where no path runs
proc port_slacks {} {
    global clocks
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in [dict values $clocks]} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set values {}
        foreach kind {max min} {
            # A port without a path may read a slack of 0
            set slack [get_property $port slack_$kind]
            if {![string is double -strict $slack] || abs($slack) > 1e6
                || ($slack == 0 && ![llength [find_timing_paths $side $port -path_delay $kind]])} {
                set slack -
            }
            lappend values $slack
        }
        dict set slacks $name $values
    }
    return $slacks
}

# ==============================================================================
# Flat timing of the netlist
# ==============================================================================

if {[info exists ::env(NETLIST_FILE)]} {
    foreach library $::env(LIBERTY_FILES) { read_liberty $library }
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(TOP)
    read_spef $::env(SPEF_FILE)
    constrain
    set channel [open $::env(SLACK_FILE) w]
    dict for {name values} [port_slacks] { puts $channel [list $name {*}$values] }
    close $channel
    puts "handoff_check_timing: flat slacks of [file tail $::env(NETLIST_FILE)] written to [file tail $::env(SLACK_FILE)]"
    exit 0
}

# ==============================================================================
# The view in a wrapper with the netlist's ports
# ==============================================================================

set channel [open $::env(PORTS_FILE)]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line] && [regexp {(\S+)\s*;\s*$} $line -> name]} {
        lappend declarations [list $name $line]
    }
    if {[regexp {^\s*(wire|endmodule)\y} $line]} break
}
close $channel

set wrapper [file join [file dirname $::env(SLACK_FILE)] [file rootname [file tail $::env(VIEW_FILE)]]_wrapper.v]
set channel [open $wrapper w]
puts $channel "module handoff_wrapper ([join [lmap entry $declarations {lindex $entry 0}] {, }]);"
foreach entry $declarations { puts $channel [lindex $entry 1] }
puts $channel "$::env(TOP) u_block ([join [lmap entry $declarations {string cat . [lindex $entry 0] ( [lindex $entry 0] )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(VIEW_FILE)
read_verilog $wrapper
link_design handoff_wrapper
constrain

set flat {}
set channel [open $::env(SLACK_FILE)]
while {[gets $channel line] >= 0} { dict set flat [lindex $line 0] [lrange $line 1 2] }
close $channel

set faults {}
set view [file tail $::env(VIEW_FILE)]
set differences {max {} min {}}
set worst {max {0 -} min {0 -}}
set slacks [port_slacks]
foreach name [dict keys $flat] {
    if {![dict exists $slacks $name]} { lappend faults "$view has no port $name"; continue }
    foreach kind {max min} flat_slack [dict get $flat $name] view_slack [dict get $slacks $name] {
        if {$flat_slack eq "-" && $view_slack eq "-"} continue
        if {$flat_slack eq "-" || $view_slack eq "-"} {
            lappend faults "$name $kind slack is $flat_slack flat and $view_slack in $view"
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        dict lappend differences $kind $difference
        if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} { dict set worst $kind [list $difference $name] }
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s slack is %.3f ns flat and %.3f ns in %s" $name $kind $flat_slack $view_slack $view]
        }
    }
}
foreach kind {max min} label {setup hold} {
    set values [lsort -real [dict get $differences $kind]]
    if {![llength $values]} { lappend faults "$view: no $label slack compared"; continue }
    set median [lindex $values [expr {[llength $values] / 2}]]
    if {abs($median) > $median_tolerance} {
        lappend faults [format "%s: %s slacks differ from flat timing by a median of %.4f ns" $view $label $median]
    }
    lassign [dict get $worst $kind] difference name
    puts [format "handoff_check_timing: %s %s slack of %d ports, view minus flat: median %.4f ns, worst %.4f ns at %s" \
        $view $label [llength $values] $median $difference $name]
}

foreach fault [lrange $faults 0 19] { puts "handoff_check_timing: FAIL $fault" }
if {[llength $faults]} {
    puts "handoff_check_timing: $view: [llength $faults] faults"
    exit 1
}
puts "handoff_check_timing: $view passed"
