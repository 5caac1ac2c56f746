# ------------------------------------------------------------------------------
# check_constraints.tcl : one mode's SDC on the placed block
# ------------------------------------------------------------------------------
# Environment: PLATFORM_DIR, MACRO_NAME, PLACED_ODB, SDC_FILE, REPORT_FILE,
# SPARE_FLOP_CLOCK.
# Fails on a constraint that matches nothing and on any check_setup warning;
# with REPORT_FILE it also reports placed timing at the slow corner.

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)

# ==============================================================================
# Constraints, read strictly
# ==============================================================================

# A query that finds nothing is only a warning to the timer, so it is made
# an error here: every name in the SDC must match something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)

# An input without a delay passes only if a set_max_delay bounds it, as for
# the asynchronous resets: it must then start a timed path.
set clean [check_setup -verbose -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]

# Spare flops have their clock tied low until an ECO uses one, so they are
# the only unclocked registers allowed.
set spare_clock $::env(SPARE_FLOP_CLOCK)
if {$spare_clock ni {tied sink}} { error "check_constraints: SPARE_FLOP_CLOCK is $spare_clock, not tied or sink" }
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set spare_flops 0
foreach line [lrange [split [string trim $unclocked] "\n"] 1 end] {
    set pin [get_pins [string trim $line]]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {[string match spare_* [get_full_name $pin]] && $driver ne ""
        && [string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr spare_flops
    } else {
        puts "check_constraints: register pin [get_full_name $pin] has no clock"
        set clean 0
    }
}

# A spare flop on the tree (SPARE_FLOP_CLOCK sink) must hold its data: D,
# SCD, SCE and RESET_B on a spare group's tie-low net keep it in reset.
proc held_spare {cell} {
    foreach name {D SCD SCE RESET_B} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} { return 0 }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { return 0 }
        set tie [get_cells -of_objects $driver]
        if {![string match spare_* [get_full_name $tie]] || ![string match *tielo* [get_property $tie ref_name]]} { return 0 }
    }
    return 1
}

set held_spares 0
if {$spare_clock eq "sink"} {
    foreach cell [all_registers -cells] {
        if {![string match spare_* [get_full_name $cell]]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || ![llength [get_property $clock_pin clocks]]} continue
        if {[held_spare $cell]} {
            incr held_spares
        } else {
            puts "check_constraints: spare flop [get_full_name $cell] is clocked and its data are live"
            set clean 0
        }
    }
}

with_output_to_variable missing { check_setup -verbose -no_input_delay }
foreach name [lrange [split [string trim $missing] "\n"] 1 end] {
    set port [get_ports [string trim $name]]
    with_output_to_variable paths { report_checks -from $port -path_delay max -format end }
    if {[string match "*No paths found*" $paths]} {
        puts "check_constraints: input [get_full_name $port] has no input delay and no set_max_delay"
        set clean 0
    } else {
        puts "check_constraints: input [get_full_name $port] has no clocked setup delay and is bounded by set_max_delay"
    }
}
if {!$clean} { error "check_setup: [file tail $::env(SDC_FILE)] leaves gaps on the placed block" }
if {$spare_clock eq "sink"} {
    puts "check_constraints: [file tail $::env(SDC_FILE)] matches the design and check_setup is clean ($spare_flops spare flops with the clock tied low, $held_spares clocked with their data held)"
} else {
    puts "check_constraints: [file tail $::env(SDC_FILE)] matches the design and check_setup is clean ($spare_flops spare flops with the clock tied low)"
}

# ==============================================================================
# Placed timing, slow corner
# ==============================================================================

if {[info exists ::env(REPORT_FILE)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement

    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }

    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set report [open $::env(REPORT_FILE) w]
    puts $report [format "worst_slack_ns %.3f\nwns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncells %d\narea_um2 %.1f" \
        [sta::time_sta_ui $wns] [sta::time_sta_ui [expr {min($wns, 0)}]] [sta::time_sta_ui $tns] \
        [sta::time_sta_ui $hold] $cells $area]
    close $report
    puts "check_constraints: placed WNS [sta::format_time $wns 3] TNS [sta::format_time $tns 3] hold [sta::format_time $hold 3], $cells cells, [format %.0f $area] um2"

    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(REPORT_FILE).paths
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $::env(REPORT_FILE).ends
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $::env(REPORT_FILE).hold
}
