{
  "top": "wiarton_logo",
  "files": [
    "rtl/logo_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pixel_in.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/gradient.sv",
    "rtl/boundary_filter_classes.sv",
    "rtl/boundary_filter_horizontal.sv",
    "rtl/boundary_filter_vertical.sv",
    "rtl/boundary_filter.sv",
    "rtl/block_stats.sv",
    "rtl/classifier_skid.sv",
    "rtl/classifier_judge.sv",
    "rtl/classifier.sv",
    "rtl/state_store.sv",
    "rtl/cfg_settle.sv",
    "rtl/cfg_counters.sv",
    "rtl/cfg_host_side.sv",
    "rtl/cfg_core_side.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/through_bus.sv",
    "rtl/wiarton_logo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.4175,
      "target_ns": 8.4175
    },
    {
      "port": "clk_cfg",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wiarton_logo_tb",
    "files": [
      "model/logo_model.sv",
      "tb/wiarton_logo_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_width",
      "+test=full_height",
      "+test=me_backpressure",
      "+test=me_sequencing",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=malformed",
      "+test=threshold_change",
      "+test=bottom_edge",
      "+test=boundary_filter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/logo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}