# Wiarton-LOGO low-power layout for the next mask set: the specification's limits,
# with the outline and the power budget that the next mask set gives the block
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned size. The estimate of about 31,000 placed standard cells
# is corrected to the 28,454 that the frozen design places with NUM_OFFSETS = 5.
cells = 57000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Longest bound on a clock-domain crossing or an asynchronous input: one clk_core period
[timing]
max_delay_ns = 8.4

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.4175
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.75]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# Port budgets, functional mode
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "me_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmb_in*"
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmb_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mask_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Ports without a budget of their own (clocks, resets, scan) get half their clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: every port gets a tester budget of a fifth of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained throughput: two pixels per clock from the testbench's workload run
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

# Outline of the next mask set: at most 2.04 mm2, 5% below the released 2,147,401 um2
[[goal]]
figure = "die_area_um2"
max = 2040000

# Power budget of the next mask set at the workload, typical corner: 10% below the chip's 53.2 mW
[[goal]]
figure = "power_mw"
max = 47.8
