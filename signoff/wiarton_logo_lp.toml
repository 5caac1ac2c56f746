# ------------------------------------------------------------------------------
# wiarton_logo_lp.toml : sign-off configuration of the low-power layout
# ------------------------------------------------------------------------------

# The chip's function (ECO 4's patched copy of the sources) with the clock
# gates of eco/lp.patch, at the limits of the next mask set (the
# specification's, with the outline's ceiling and the power budget as goals)
# and the specification's modes.
include = ["signoff/wiarton_logo_lp.limits.toml", "signoff/wiarton_logo.common.toml",
           "signoff/wiarton_logo_lp.power.toml", "signoff/wiarton_logo.modes.toml"]
design  = "build/lp/src/design.json"

[vars]
variant = "lp_eco"

[files]
synth = "build/flow/synth-lp/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/$variant/6_final.gds"

# ==============================================================================
# Further bench
# ==============================================================================

# A frame of 4,800 blocks, whose progress counts reach their upper half
[[extra_bench]]
top      = "lp_large_frame_tb"
files    = ["build/lp/src/model/logo_model.sv", "tests/lp_large_frame_tb.sv"]
plusargs = ["+test=large_frame"]

# ==============================================================================
# Clock-gate assertions against broken enables
# ==============================================================================

# Each patch removes or narrows one enable term of eco/lp.patch, and the run
# that meets it must fail on exactly that gate's assertion
[[fault]]
patch   = "tests/faults/lp_gate_blank.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [pixel_in: blanking count would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_block.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [classifier: block position would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_classified.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [cfg_counters: CLASSIFIED would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_column.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [boundary_filter_classes: column would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_count_done.patch"
command = "python3 tests/assertion_faults.py --run bottom_edge"
says    = "failed assertions: [block_stats: count blocks done would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_count_sum.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [block_stats: bin sum would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_dropped_results.patch"
command = "python3 tests/assertion_faults.py --run malformed"
says    = "failed assertions: [cfg_counters: DROPPED_RESULTS would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_expired.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [block_stats: expired blocks would change behind their shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_frames.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [cfg_counters: FRAMES would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_late_results.patch"
command = "python3 tests/assertion_faults.py --run malformed"
says    = "failed assertions: [cfg_counters: LATE_RESULTS would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_line.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [line roles would change behind their shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_malformed.patch"
command = "python3 tests/assertion_faults.py --run malformed"
says    = "failed assertions: [cfg_counters: MALFORMED would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_port.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [boundary_filter_classes: fetch address would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_request.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [boundary_filter_classes: fetch request would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_row.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [pixel_in: row would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_sad_done.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [block_stats: SAD blocks done would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_short_blanking.patch"
command = "python3 tests/assertion_faults.py --run malformed"
says    = "failed assertions: [cfg_counters: SHORT_BLANKING would change behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_sweep.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [state_store: sweep would move behind its shut clock gate]"

[[fault]]
patch   = "tests/faults/lp_gate_window_row.patch"
command = "python3 tests/assertion_faults.py --run workload"
says    = "failed assertions: [window: row would change behind its shut clock gate]"
