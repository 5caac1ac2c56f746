# ------------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a saved layout stage
# ------------------------------------------------------------------------------
# Environment: ODB_FILE, NETLIST_FILE.

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
