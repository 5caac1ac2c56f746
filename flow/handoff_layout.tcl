# ------------------------------------------------------------------------------
# handoff_layout.tcl : abstract LEF and netlist of the block
# ------------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set top [$block getName]

# ==============================================================================
# Abstract
# ==============================================================================

# Every layer in use is blocked over the whole die, so that the chip routes
# nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$top.lef

# ==============================================================================
# Netlist
# ==============================================================================

# Fill, tap and decap cells have no signal pin and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
}
puts "handoff_layout: left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$top.v
