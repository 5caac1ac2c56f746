# ------------------------------------------------------------------------------
# class_report.tcl : setup endpoints of a saved stage by path class
# ------------------------------------------------------------------------------
# Environment: PLATFORM_DIR, MACRO_NAME, LAYER_PARASITICS_FILE, ODB_FILE,
# SDC_FILE, CLASS_FILE, CLASS_BELOW (ns: endpoints whose worst setup slack
# lies below it are counted), and for a routed stage SPEF_SLOW.
#
# Mode func at the slow corner, as the flow times it. The classes are those
# of the physical plan (doc/physical.rst, stage margins): SRAM capture (the
# path starts at an SRAM's clock pin), SRAM inputs (it ends at an SRAM pin),
# reset paths (it starts at rst_core_n or rst_cfg_n), ports (it starts or
# ends at another port) and logic (register to register).

set platform $::env(PLATFORM_DIR)
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk_core] getNet] getITerms]] <= 64}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics global_route
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set below $::env(CLASS_BELOW)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $below -sort_by_slack]

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_cell [get_cells -quiet -of_objects $end]
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne "" && [get_property $start_cell ref_name] eq $::env(MACRO_NAME)} { return "SRAM capture" }
    if {$end_cell ne "" && [get_property $end_cell ref_name] eq $::env(MACRO_NAME)} { return "SRAM inputs" }
    if {$start_name in {rst_core_n rst_cfg_n}} { return "reset paths" }
    if {$start_cell eq "" || $end_cell eq ""} { return "ports" }
    return "logic"
}

set classes {"SRAM capture" "SRAM inputs" "reset paths" "ports" "logic"}
foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set worst $class {}
}
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr count $class
    if {$slack < 0} { dict incr failing $class }
    if {[llength [dict get $worst $class]] < 3} {
        dict lappend worst $class [format "%.3f %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

set out [open $::env(CLASS_FILE) w]
puts $out [format "# %s, %s parasitics, mode func, slow corner: endpoints below %.2f ns by class" \
    [file tail $::env(ODB_FILE)] $parasitics $below]
puts $out [format "worst_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
foreach class $classes {
    set line [format "%-13s below %.2f: %5d, failing: %5d" $class $below [dict get $count $class] [dict get $failing $class]]
    puts $out $line
    puts "class_report: $line"
    foreach entry [dict get $worst $class] { puts $out "    $entry" }
}
close $out
