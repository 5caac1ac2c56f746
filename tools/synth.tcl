# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block
# ------------------------------------------------------------------------------
# Run by tools.mk: gatesyn tools/synth.tcl; settings come from the environment.

proc setting {name} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

proc read_cell_list {path} {
    set handle [open $path]
    set cells {}
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend cells $line }
    }
    close $handle
    return $cells
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set platform [file join [setting FLOW_HOME] platforms ihp-sg13g2]
set macro    RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out

# ==============================================================================
# Libraries
# ==============================================================================

set_thread_count [setting SYNTH_THREADS]

# The cells' library comes first, since it sets the units; the macro's last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$macro.lef
set_dont_use [read_cell_list [setting SYNTH_DONT_USE]]

# ==============================================================================
# Design
# ==============================================================================

set parameters {}
foreach parameter [setting SYNTH_PARAMETERS] { lappend parameters -parameter $parameter }
read_rtl -top $top {*}$parameters {*}[setting SYNTH_RTL]

# Registers keep their RTL names and polarity, so the sign-off RTL check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Instantiated clock gates stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
