# ------------------------------------------------------------------------------
# wiarton_logo.common.toml : sign-off settings shared by every layout
# ------------------------------------------------------------------------------

# Each layout's configuration includes the limits it is held to with this
# file, and gives the modes, whose SDC take the product's clk_core period
# (constraints/clock_period.tcl).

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
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
          "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field, sad_margin, takes bits 17 to 0 of a write, so bits 31 to 18 are never stored"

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
