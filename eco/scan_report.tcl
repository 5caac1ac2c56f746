# ------------------------------------------------------------------------------
# scan_report.tcl : chain report of a routed block
# ------------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file join $::env(PROJECT_DIR) eco chain_report.tcl]

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend ports [$bterm getName] }
}
write_chain_report $block $ports $::env(CHAINS_REPORT)
puts "scan_report: [llength $ports] chains of [file tail $::env(ODB_FILE)]"
