# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

set shift_period 50.0

# The crossing bound of the product (GRADE), as in func
source constraints/clock_period.tcl

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tester owns the resets in test mode: reset_sync passes the raw pins.
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ==============================================================================
# Crossings between clk_core and clk_cfg
# ==============================================================================

# Capture cycles keep the functional crossings: every one ends in a
# synchronizer or a held bundle, so its data path is bounded as in func.
# The bound starts at registers, because the ports' 10 ns tester budget
# alone exceeds it; a port reaching the other clock's registers is timed
# against that clock's edge, both clocks having the same 50 ns waveform.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_cfg]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk_cfg]  -to [get_clocks clk_core]

# Hold between asynchronous clocks has no defined edge pair to check. The
# pair also drops the hold check of a port whose delay is given on the other
# clock, so a port that reaches both clocks' registers (scan_en, test_mode
# and the resets) has a delay on each clock below, and each register is held
# against its own clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

# ==============================================================================
# Port budgets: a tester budget of 10 ns on every port
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]
set tester 10.0

# Scan chains 14 and 15 hold the clk_cfg registers, the rest clk_core.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set cfg_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set cfg_scan_out  [get_ports {scan_out[14] scan_out[15]}]

set core_inputs  [get_ports {pix_valid pix_sof pix_eol pix_cur[*] pix_prv[*] me_valid me_result[*] fmb_in[*] rst_core_n}]
set core_outputs [get_ports {mask_valid mask_sof mask_eol mask_class[*] me_ready fmb_out[*]}]
set cfg_inputs   [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n}]
set cfg_outputs  [get_ports {cfg_ack cfg_rdata[*]}]

# ----- clk_core -----
set_input_delay  {*}$core -max $tester $core_inputs
set_input_delay  {*}$core -min 0.0     $core_inputs
set_output_delay {*}$core -max $tester $core_outputs
set_output_delay {*}$core -min 0.0     $core_outputs
set_input_delay  {*}$core -max $tester $core_scan_in
set_input_delay  {*}$core -min 0.0     $core_scan_in
set_output_delay {*}$core -max $tester $core_scan_out
set_output_delay {*}$core -min 0.0     $core_scan_out

# ----- clk_cfg -----
set_input_delay  {*}$cfg -max $tester $cfg_inputs
set_input_delay  {*}$cfg -min 0.0     $cfg_inputs
set_output_delay {*}$cfg -max $tester $cfg_outputs
set_output_delay {*}$cfg -min 0.0     $cfg_outputs
set_input_delay  {*}$cfg -max $tester $cfg_scan_in
set_input_delay  {*}$cfg -min 0.0     $cfg_scan_in
set_output_delay {*}$cfg -max $tester $cfg_scan_out
set_output_delay {*}$cfg -min 0.0     $cfg_scan_out

# ----- both clocks: scan enable, timed at every scan, gate and macro enable -----
# The added delays come after both plain ones, because a plain delay set
# later makes the timer drop them.
set_input_delay  {*}$core -max $tester            [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0.0                [get_ports {scan_en test_mode}]
set_input_delay  {*}$cfg  -max $tester -add_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$cfg  -min 0.0     -add_delay [get_ports {scan_en test_mode}]

# ----- both clocks: resets, which reach the flops raw in test mode -----
set_input_delay  {*}$cfg  -max $tester -add_delay [get_ports rst_core_n]
set_input_delay  {*}$cfg  -min 0.0     -add_delay [get_ports rst_core_n]
set_input_delay  {*}$core -max $tester -add_delay [get_ports rst_cfg_n]
set_input_delay  {*}$core -min 0.0     -add_delay [get_ports rst_cfg_n]
