# ------------------------------------------------------------------------------
# stage_figures.tcl : timing and size of a saved stage
# ------------------------------------------------------------------------------
# Environment: PLATFORM_DIR, MACRO_NAME, LAYER_PARASITICS_FILE, ODB_FILE, SDC_FILE,
# FIGURES_FILE and,
# for a routed stage, SPEF_SLOW and SPEF_FAST.

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/$::env(MACRO_NAME)_fast_1p32V_m55C.lib
read_db $::env(ODB_FILE)

# Clocks are ideal until a tree drives the registers, and the port budgets
# then follow it. Before the tree a clock port drives thousands of pins.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk_core] getNet] getITerms]] <= 64}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ==============================================================================
# Parasitics
# ==============================================================================

source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics extracted
} elseif {[llength [[ord::get_db_block] getNets]] && [grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics global_route
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ==============================================================================
# Figures
# ==============================================================================

set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set setup [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set figures [open $::env(FIGURES_FILE) w]
puts $figures [format "clocks %s\nparasitics %s\nworst_slack_ns %.3f\nwns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncells %d\narea_um2 %.1f" \
    $clocks $parasitics [sta::time_sta_ui $setup] [sta::time_sta_ui [expr {min($setup, 0)}]] [sta::time_sta_ui $tns] \
    [sta::time_sta_ui $hold] $cells $area]
close $figures
puts "stage_figures: [file tail $::env(ODB_FILE)] ($parasitics, $clocks clocks) worst setup [sta::format_time $setup 3],\
 TNS [sta::format_time $tns 3], hold [sta::format_time $hold 3], $cells cells, [format %.0f $area] um2"

# Register clock arrivals by corner, clock gates and macros aside, as the
# port budgets count them
if {$::clock_tree_built} {
    foreach clock {clk_core clk_cfg} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            set line [format "%s_%s_latency_ns %.3f to %.3f, mean %.3f, spread %.3f" $clock $corner \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [::clock_arrival::mean $pins] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            set figures [open $::env(FIGURES_FILE) a]
            puts $figures $line
            close $figures
            puts "stage_figures: $line"
        }
    }
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $::env(FIGURES_FILE).setup
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $::env(FIGURES_FILE).hold
report_clock_skew > $::env(FIGURES_FILE).skew

# ==============================================================================
# Through-bus stages
# ==============================================================================

# Clock arrival of each stage's flops against all clk_core registers, the
# buffers and delay cells between the bus ports and the stage flops, and how
# full each stage region is.
proc add_line {line} {
    set figures [open $::env(FIGURES_FILE) a]
    puts $figures $line
    close $figures
    puts "stage_figures: $line"
}

proc chain_cells {net direction} {
    set cells 0
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] eq "CORE_ANTENNACELL"} continue
            if {$direction eq "in" && [$iterm isInputSignal]} { set next [[$inst findITerm X] getNet] }
            if {$direction eq "out" && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
        }
        if {$next eq "NULL"} break
        incr cells
        set net $next
    }
    return $cells
}

if {$::clock_tree_built} {
    set core_pins [dict get [::clock_arrival::sinks clk_core] slow]
    set core_mean [::clock_arrival::mean $core_pins]
    foreach stage {stage_a stage_b} {
        set times {}
        dict for {pin time} $core_pins {
            if {[string match "u_through_bus.${stage}*" [get_full_name $pin]]} { lappend times $time }
        }
        if {[llength $times] != 288} { error "stage_figures: [llength $times] clock arrivals at $stage flops" }
        add_line [format "%s_latency_ns %.3f to %.3f, mean %.3f, latest %.3f after the clk_core mean %.3f" $stage \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {[tcl::mathfunc::max {*}$times] - $core_mean}] $core_mean]
    }
}

foreach {pattern direction} {fmb_in* in fmb_out* out} {
    set cells 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { incr cells [chain_cells [$bterm getNet] $direction] }
    }
    add_line "[string trimright $pattern *]_chain_cells $cells"
}

foreach stage {stage_a stage_b} {
    set box [lindex [[[$block findGroup bus_$stage] getRegion] getBoundaries] 0]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set width [expr {min([$bounds xMax], [$box xMax]) - max([$bounds xMin], [$box xMin])}]
        if {$width <= 0 || [$bounds yMin] < [$box yMin] || [$bounds yMax] > [$box yMax]} continue
        set rows [expr {$rows + $width * [$bounds dy] / double($dbu) / $dbu}]
    }
    add_line [format "%s_region_um2 %.0f of %.0f in rows, %.1f%%" $stage $used $rows [expr {100 * $used / $rows}]]
}
