# ------------------------------------------------------------------------------
# eco.tcl : last repairs on the routed block (layout tool hook)
# ------------------------------------------------------------------------------
# Environment: PLATFORM_DIR, MACRO_NAME, LAYER_PARASITICS_FILE, ODB_FILE,
# SDC_FILE, RESULTS_DIR,
# FILL_CELLS, DONT_USE_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and the
# margins ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_LIMIT_MARGIN.

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/$::env(MACRO_NAME)_fast_1p32V_m55C.lib
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# Long nets that the router led round the crowded west margin broke the
# slew and capacitance limits at sign-off. The repair extracts, buffers or
# sizes, routes the changed nets again and undoes a round that loses. The
# extraction is nominal and sign-off's slow corner takes the largest RC, so
# the limits are kept with a margin.
remove_fillers

# The routed repair below judges limits on its own working parasitics, on
# which it passed a 300.5 fF load of a 300 fF limit. repair_design first
# sees the full extraction, read into both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
detailed_placement

repair_routed_timing -rounds 3 \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)]

# ==============================================================================
# Fill and checks
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set markers [finish_route]
if {$markers} { error "eco: $markers router markers remain" }
if {[check_antennas]} { error "eco: antenna violations remain" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
