# ------------------------------------------------------------------------------
# shift_hold_report.tcl : shift-mode checks into the other clock's registers
# ------------------------------------------------------------------------------

# Environment: RUN_DIR (a sign-off run folder), CORNER, MODE, SDC_FILES
# (relative to the project root), PROJECT_DIR, WORK_DIR, REPORT_FILE,
# PATHS_FILE and PINS_FILE.

set run     $::env(RUN_DIR)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set project $::env(PROJECT_DIR)

set macro_corner [expr {$corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner}]
set roles {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast}

suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $run/liberty$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}

cd $project
foreach file $::env(SDC_FILES) { source $file }
cd $::env(WORK_DIR)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals, so the nets' reduced models are built
# again from the parasitics.
read_parasitics $spef


# ==============================================================================
# Endpoints
# ==============================================================================

proc pins_named {cells name} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"] { lappend found $pin }
    }
    return $found
}

proc clocked_by {pin clock} {
    expr {$clock in [lmap c [get_property $pin clocks] { get_full_name $c }]}
}

set cfg_registers  [all_registers -clock clk_cfg]
set core_registers [all_registers -clock clk_core]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set cfg_gates  {}
set core_gates {}
foreach gate $gates {
    set clock_pin [pins_named [list $gate] CLK]
    if {[clocked_by $clock_pin clk_cfg]}  { lappend cfg_gates $gate }
    if {[clocked_by $clock_pin clk_core]} { lappend core_gates $gate }
}

# Reset and gate-enable pins of one clock's registers that a port reaches
proc reached {port cells} {
    set ends {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] { dict set ends [get_full_name $pin] 1 }
    set found {}
    foreach cell $cells {
        foreach name {RESET_B GATE} {
            foreach pin [pins_named [list $cell] $name] {
                if {[dict exists $ends [get_full_name $pin]]} { lappend found $pin }
            }
        }
    }
    return $found
}

# Class, starting port, endpoints
set classes [list \
    chain_sce      scan_en    [pins_named $cfg_registers SCE] \
    gate_sce       scan_en    [pins_named $cfg_gates SCE] \
    rst_core_n_cfg rst_core_n [reached rst_core_n [concat $cfg_registers $cfg_gates]] \
    rst_cfg_n_core rst_cfg_n  [reached rst_cfg_n [concat $core_registers $core_gates]]]

# ==============================================================================
# Checks
# ==============================================================================

set listing [open $::env(PINS_FILE) w]
foreach {class port pins} $classes {
    foreach pin $pins { puts $listing "$class\t$port\t[get_full_name $pin]" }
}
close $listing

set report [open $::env(REPORT_FILE) w]
set paths  $::env(PATHS_FILE)
file delete $paths
puts $report [format "%-15s %-10s %-4s %-9s %5s %11s %13s %6s %10s  %s" \
    class from side kind pins constrained unconstrained failed worst_ns worst_endpoint]

foreach {class port pins} $classes {
    foreach side {max min} {
        set kinds {}
        set constrained 0
        set unconstrained 0
        set failed 0
        set worst ""
        set worst_pin ""
        set open_pin ""
        foreach pin $pins {
            set ends [find_timing_paths -path_delay $side -from [get_ports $port] -to $pin -unconstrained -group_path_count 1]
            set end [lindex $ends 0]
            if {$end eq "" || [$end is_unconstrained]} {
                incr unconstrained
                if {$open_pin eq ""} { set open_pin $pin }
                continue
            }
            incr constrained
            dict incr kinds [$end check_role]
            set slack [expr {[$end slack] * 1e9}]
            if {$slack < 0} { incr failed }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        set kind [join [dict keys $kinds] /]
        if {$kind eq ""} { set kind - }
        puts $report [format "%-15s %-10s %-4s %-9s %5d %11d %13d %6d %10s  %s" \
            $class $port $side $kind [llength $pins] $constrained $unconstrained $failed \
            [expr {$worst eq "" ? "-" : [format %.4f $worst]}] \
            [expr {$worst_pin eq "" ? "-" : [get_full_name $worst_pin]}]]

        # The worst constrained path, and one without a check
        if {$worst_pin ne ""} {
            report_checks -path_delay $side -from [get_ports $port] -to $worst_pin -format full_clock_expanded -digits 4 >> $paths
        }
        if {$open_pin ne ""} {
            report_checks -path_delay $side -from [get_ports $port] -to $open_pin -unconstrained -digits 4 >> $paths
        }
    }
}
close $report
