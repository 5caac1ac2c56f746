# ------------------------------------------------------------------------------
# flow.sdc : layout constraints covering func and shift
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# clk_core's period and the crossing bound of the product (GRADE)
source constraints/clock_period.tcl
set cfg_period  37.037

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

# Synthesis keeps its stage margin (SETUP_STAGE_MARGIN) on top of the
# setup uncertainty. The layout stages repair to margins of their own and
# read the uncertainty alone.
set stage_margin 0.0
if {[info exists ::env(SETUP_STAGE_MARGIN)]} { set stage_margin $::env(SETUP_STAGE_MARGIN) }

set_clock_uncertainty -setup [expr {0.25 + $stage_margin}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.75 + $stage_margin}] [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# scan_en and test_mode stay free here, so that shift and capture paths are
# repaired with the functional ones. The sign-off modes hold them.

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ==============================================================================
# Crossings between clk_core and clk_cfg
# ==============================================================================

# The clocks are asynchronous: every crossing ends in a synchronizer or a
# held bundle, so its data path is bounded to one clk_core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

# Hold between asynchronous clocks has no defined edge pair to check. The
# pair also drops the hold check of a port whose delay is given on the other
# clock, so a port that reaches both clocks' registers (scan_en, test_mode
# and the resets) has a delay on each clock below, and each register is held
# against its own clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_core_n and rst_cfg_n follow no clock in func. Each is asserted
# asynchronously and released through a reset_sync in its own domain and
# through a reset copy in the other one (u_cfg_cdc.u_cfg_reset_copy for
# rst_cfg_n), so it is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]
set core_half [expr {$core_period / 2}]
set cfg_half  [expr {$cfg_period / 2}]

# Scan chains 14 and 15 hold the clk_cfg registers, the rest clk_core.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set cfg_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set cfg_scan_out  [get_ports {scan_out[14] scan_out[15]}]

# ----- clk_core: pixel input, west -----
set_input_delay  {*}$core -max 3.4 [get_ports {pix_valid pix_sof pix_eol pix_cur[*] pix_prv[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {pix_valid pix_sof pix_eol pix_cur[*] pix_prv[*]}]

# ----- clk_core: mask output, east -----
set_output_delay {*}$core -max 3.8 [get_ports {mask_valid mask_sof mask_eol mask_class[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mask_valid mask_sof mask_eol mask_class[*]}]

# ----- clk_core: motion estimator link, north -----
set_input_delay  {*}$core -max 4.2 [get_ports {me_valid me_result[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {me_valid me_result[*]}]
set_output_delay {*}$core -max 4.2 [get_ports me_ready]
set_output_delay {*}$core -min 0.0 [get_ports me_ready]

# ----- clk_core: frame-memory read bus, west to east -----
set_input_delay  {*}$core -max 4.6 [get_ports {fmb_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {fmb_in[*]}]
set_output_delay {*}$core -max 4.2 [get_ports {fmb_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fmb_out[*]}]

# ----- clk_core: scan -----
set_input_delay  {*}$core -max $core_half $core_scan_in
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0        $core_scan_out

# ----- clk_cfg: register port, south -----
set_input_delay  {*}$cfg -max 15.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg -min 0.0  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 15.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0.0  [get_ports {cfg_ack cfg_rdata[*]}]

# ----- clk_cfg: scan -----
set_input_delay  {*}$cfg -max $cfg_half $cfg_scan_in
set_input_delay  {*}$cfg -min 0.0       $cfg_scan_in
set_output_delay {*}$cfg -max $cfg_half $cfg_scan_out
set_output_delay {*}$cfg -min 0.0       $cfg_scan_out

# ----- both clocks: scan enable and test mode -----
# Both are held in func and change only between shifts at 20 MHz, where the
# tester takes 10 ns of the 50 ns period. The flow therefore gives their
# trees the whole clk_core period, which still covers shift several times
# over; half of it made placement buffer scan_en for a setup check that no
# mode has. They also reach clk_cfg registers, under the crossing bound.
# clk_cfg takes only a -min, for the hold of those registers: a -max there
# would start the bound into clk_core at clk_cfg's tree arrival. The added
# delay comes after both plain ones, because a plain delay set later makes
# the timer drop it.
set_input_delay  {*}$core -max 0.0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0.0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$cfg  -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# ----- both clocks: resets -----
# test_mode is free here, and in test mode the raw pins reach the flops of
# both domains, so the removal checks of shift are repaired with the rest.
# Each reset therefore takes a -min on each clock and no hold exception.
# Its -max names no clock, so that the bound above still starts at the pin,
# since a clocked one would start at the reference register's tree arrival.
# The plain delay comes first, so that a read after the tree replaces the
# delays of the read before it.
set_input_delay  {*}$core -min 0.0            [get_ports {rst_core_n rst_cfg_n}]
set_input_delay  {*}$cfg  -min 0.0 -add_delay [get_ports {rst_core_n rst_cfg_n}]
set_input_delay  -max 0.0          -add_delay [get_ports {rst_core_n rst_cfg_n}]
