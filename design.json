{
  "top": "wiarton_logo",
  "files": [
    "rtl/logo_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/through_bus.sv",
    "rtl/wiarton_logo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.4175, "target_ns": 8.4175},
    {"port": "clk_cfg", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wiarton_logo_tb",
    "files": ["model/logo_model.sv", "tb/wiarton_logo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/logo_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
