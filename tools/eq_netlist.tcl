# ------------------------------------------------------------------------------
# eq_netlist.tcl : placed netlist without scan outputs
# ------------------------------------------------------------------------------
# The equivalence check compares functional mode, where the scan outputs
# have no counterpart in the RTL, so they are taken off a copy.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} { error "eq_netlist: removed $removed scan outputs, expected 16" }
write_verilog $::env(NETLIST_FILE)
