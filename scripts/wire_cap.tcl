# ------------------------------------------------------------------------------
# wire_cap.tcl : estimated wire capacitance of every signal net
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, ODB_FILE, RC_FILE, ESTIMATE (placement or
# global_routing), CSV_FILE.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
estimate_parasitics -$::env(ESTIMATE)

# The slow corner, as in the placement's own table
set scene [sta::cmd_scene]
foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} { set scene $candidate }
}

set block [ord::get_db_block]
set csv [open $::env(CSV_FILE) w]
puts $csv "net,pins,wire_cap_ff"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "wire_cap: the timer has no net [$net getName]" }
    puts $csv [format "%s,%d,%.3f" [$net getName] $pins [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
    incr count
}
close $csv
puts "wire_cap: $count signal nets estimated from $::env(ESTIMATE)"
