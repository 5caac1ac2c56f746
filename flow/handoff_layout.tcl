# ------------------------------------------------------------------------------
# handoff_layout.tcl : abstract LEF and netlists of the block
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set top [$block getName]

# ==============================================================================
# Abstract
# ==============================================================================

# Every layer in use is blocked over the whole die, so that the chip routes
# nothing across the block. The signal pins carry the antenna figures of the
# block's own wiring, gates and diodes, which the chip's router needs.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$top.lef

# ==============================================================================
# Netlists
# ==============================================================================

# Fill, tap and antenna cells, and any cell without a signal pin, stay out of
# the logical netlist. The physical one keeps every placed cell, so that the
# sign-off SPEF, which names the diodes, reads onto it.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [[ord::get_db] findMaster $master]
    set signals 0
    foreach term [$cell getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals || [$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$cell getType]]} {
        lappend physical $master
    }
}
puts "handoff_layout: left out of the logical netlist: $physical"
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$top.v
write_verilog $::env(HANDOFF_DIR)/${top}_physical.v

# ==============================================================================
# Spare cells
# ==============================================================================

# A pin is free when it is tied low by its group's tie cell or, for an
# output, drives nothing. A spare that an ECO used keeps only its free pins.
proc tied_by_spare {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_*_tie_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(HANDOFF_DIR)/${top}_spares.txt w]
puts $handle "# Spare cells of $top, written by flow/handoff_layout.tcl from [file tail $::env(DEF_FILE)]; do not edit."
puts $handle [format "# %-40s %-18s %10s %10s %-6s %s" instance cell x_um y_um orient free_pins]
set listed 0
set free_cells 0
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_tie_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
}
foreach entry [lsort -dictionary -index 0 $spares] {
    set inst [lindex $entry 1]
    set free {}
    set used 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net ne "NULL" && [tied_by_spare $net]} { lappend free [[$iterm getMTerm] getName] } else { set used 1 }
        } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend free [[$iterm getMTerm] getName]
        } else {
            set used 1
        }
    }
    lassign [$inst getLocation] x y
    puts $handle [format "  %-40s %-18s %10.3f %10.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [expr {[llength $free] ? [join $free ,] : "none"}]]
    incr listed
    if {!$used} { incr free_cells }
}
close $handle
puts "handoff_layout: $listed spare cells listed, $free_cells of them unused"
