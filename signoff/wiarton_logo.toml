# ------------------------------------------------------------------------------
# wiarton_logo.toml : sign-off configuration of the block
# ------------------------------------------------------------------------------

include = "signoff/wiarton_logo.limits.toml"
design  = "design.json"

# The layout stage judged; -D stage=3_place checks the placed block early.
[vars]
stage = "6_final"

[files]
synth = "build/flow/synth/wiarton_logo.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/base/$stage.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wiarton_logo/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the RTL ties scan_out low; the layout stitches 16 chains after the first global placement"

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode passes the raw reset pins to the registers, so the tester owns reset in scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.u_core_side.config_acknowledge", "u_cfg_cdc.u_core_side.reload_request",
          "u_cfg_cdc.u_core_side.snapshot_acknowledge", "u_cfg_cdc.u_host_side.config_request",
          "u_cfg_cdc.u_host_side.reload_acknowledge", "u_cfg_cdc.u_host_side.snapshot_request"]
reason = "request and acknowledge toggles of the configuration, reload and counter handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.u_counters.held_*"]
to     = ["u_cfg_regs.cfg_rdata"]
reason = "counters are copied into held registers on a snapshot request and read only after its acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.u_host_side.bundle"]
to     = ["u_cfg_cdc.u_core_side.pending"]
reason = "the configuration bundle is held while the toggle handshake moves it, and the core loads it on the synchronized request"
