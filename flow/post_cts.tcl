# ------------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_clock.tcl]

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
