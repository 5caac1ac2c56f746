# ------------------------------------------------------------------------------
# handoff_judged.tcl : views only from a judged sign-off run's inputs
# ------------------------------------------------------------------------------
# Seen to fail on copies of the sign-off report with the verdict FAIL and with
# another SHA-256 for each of 6_final.def, 6_final.gds and func.sdc.

package require json

set channel [open $::env(REPORT_FILE)]
set report [json::json2dict [read $channel]]
close $channel

# A layout with an item on the pending list is judged OPEN, and its views
# are taken only where HANDOFF_VERDICTS names that verdict.
set accepted PASS
if {[info exists ::env(HANDOFF_VERDICTS)] && $::env(HANDOFF_VERDICTS) ne ""} { set accepted $::env(HANDOFF_VERDICTS) }
set faults {}
set verdict ""
if {![dict exists $report verdict]} {
    lappend faults "$::env(REPORT_FILE) has no verdict"
} elseif {[set verdict [dict get $report verdict]] ni $accepted} {
    lappend faults "the sign-off run's verdict is $verdict, not [join $accepted { or }]"
}

# ==============================================================================
# Each source of a view against the digest that the run recorded for it
# ==============================================================================

set record {}
foreach {recorded file} $::env(SOURCE_FILES) {
    if {![file readable $file]} {
        lappend faults "$file is missing"
        continue
    }
    set digest [lindex [exec sha256sum $file] 0]
    if {![dict exists $report inputs $recorded]} {
        lappend faults "the sign-off run did not judge $recorded"
    } elseif {[dict get $report inputs $recorded] ne $digest} {
        lappend faults "$file differs from the $recorded that the sign-off run judged"
    }
    lappend record "$digest  $recorded"
}

foreach fault $faults { puts "handoff_judged: FAIL $fault" }
if {[llength $faults]} {
    puts "handoff_judged: no view is written; run make signoff"
    exit 1
}

set channel [open $::env(OUTPUT_FILE) w]
puts $channel "Sign-off run [file dirname $::env(REPORT_FILE)], verdict $verdict, on:"
puts $channel [join $record "\n"]
close $channel
puts "handoff_judged: [llength $record] sources equal the inputs of the sign-off run ($verdict) in [file dirname $::env(REPORT_FILE)]"
