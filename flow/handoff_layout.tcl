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
