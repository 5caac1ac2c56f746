# ------------------------------------------------------------------------------
# power_estimate.tcl : workload power of a saved layout stage
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out $::env(POWER_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/$::env(MACRO_NAME)_typ_1p20V_25C.lib
read_db $::env(ODB_FILE)

# Clocks are ideal until a tree drives the registers. Before the tree a
# clock port drives thousands of pins.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk_core] getNet] getITerms]] <= 64}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ==============================================================================
# Parasitics
# ==============================================================================

# Typical corner: the fitted table at nominal C, so no corner is named.
unset -nocomplain ::env(CORNERS) ::env(RC_CORNER)
source flow/rc_corners.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics global_route
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ==============================================================================
# Activity and power
# ==============================================================================

source $::env(ACTIVITY_FILE)

# Tie cells hold constants, which would otherwise take the default input
# activity and toggle the spare cells and unused macro pins behind them.
set_power_activity -pins [get_pins -quiet */L_HI] -density 0 -duty 1
set_power_activity -pins [get_pins -quiet */L_LO] -density 0 -duty 0

# An activity file of another netlist leaves the registers to the defaults.
set registers [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *]
set simulated 0
foreach register $registers {
    if {[lindex [get_property [get_pins [get_full_name $register]/Q] activity] 2] eq "user"} { incr simulated }
}
if {$simulated < 0.9 * [llength $registers]} {
    error "power_estimate: only $simulated of [llength $registers] register outputs have simulated activity"
}

report_activity_annotation > $out/annotation.txt
report_power -digits 4 > $out/power.txt

# Per-instance table in watts
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    set totals [lmap sum $totals value $figures { expr {$sum + $value} }]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
}
close $table

# Pin activity that the estimate used, per second, for the register, gate
# and SRAM tables of the breakdown
set pins [open $out/activity.tcl w]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match sg13g2_*df* $master]} {
        set names {CLK Q}
    } elseif {[string match sg13g2_*lgcp* $master]} {
        set names {GCLK}
    } elseif {$master eq $::env(MACRO_NAME)} {
        set names {A_MEN A_WEN}
    } else {
        continue
    }
    foreach name $names {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$pin eq ""} continue
        lassign [get_property $pin activity] density duty
        set key [string map {\\ {} [ \\[ ] \\] $ \\$} [get_full_name $inst].$name]
        puts $pins [format {set "::activity(%s)" {%g %g}} $key $density $duty]
    }
}
close $pins

write_verilog $out/netlist.v

puts [format "power_estimate: %s (%s parasitics, %s clocks, %d of %d registers simulated) %.3f mW: internal %.3f, switching %.3f, leakage %.4f" \
    [file tail $::env(ODB_FILE)] $parasitics [expr {$::clock_tree_built ? "propagated" : "ideal"}] $simulated \
    [llength $registers] [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] \
    [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}]]
