// ----------------------------------------------------------------------------
// cfg_cdc.sv : crossings between clk_cfg and clk_core, and counters
// ----------------------------------------------------------------------------
module cfg_cdc
  import logo_pkg::*;
(
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Register file, clk_cfg
  input  config_t     config_registers,
  input  logic        config_written,
  input  logic        snapshot_requested,
  output logic        config_pending,
  output logic        snapshot_busy,
  output logic        snapshot_error,
  output logic        snapshot_valid,
  output logic        core_in_reset,
  output counters_t   snapshot,

  // Core, clk_core
  input  logic        frame_start,
  input  logic        ev_frame_done,
  input  logic [9:0]  width_pairs,
  input  logic [10:0] frame_height,
  input  logic [15:0] line_period,
  input  logic        ev_malformed,
  input  logic        ev_short_blanking,
  input  logic        ev_late_result,
  input  logic        ev_dropped_result,
  input  logic        ev_classified,
  output config_t     applied_config
);

  logic    core_reset_copy_n;
  logic    cfg_reset_copy_n;
  config_t bundle;
  logic    config_request;
  logic    config_acknowledge;
  logic    snapshot_request;
  logic    snapshot_acknowledge;
  logic    snapshot_capture;
  logic    reload_request;
  logic    reload_acknowledge;

  // Reset copies
  reset_sync u_core_reset_copy (
    .clk       (clk_cfg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_copy_n)
  );

  reset_sync u_cfg_reset_copy (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_copy_n)
  );

  // clk_cfg side
  cfg_host_side u_host_side (
    .clk                  (clk_cfg),
    .rst_n                (cfg_rst_n),
    .peer_rst_n           (core_reset_copy_n),
    .scan_en              (scan_en),
    .config_registers     (config_registers),
    .config_written       (config_written),
    .snapshot_requested   (snapshot_requested),
    .config_pending       (config_pending),
    .snapshot_busy        (snapshot_busy),
    .snapshot_error       (snapshot_error),
    .snapshot_valid       (snapshot_valid),
    .core_in_reset        (core_in_reset),
    .bundle               (bundle),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .reload_request       (reload_request),
    .reload_acknowledge   (reload_acknowledge)
  );

  // clk_core side
  cfg_core_side u_core_side (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .peer_rst_n           (cfg_reset_copy_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .bundle               (bundle),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .applied_config       (applied_config),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_capture     (snapshot_capture),
    .reload_request       (reload_request),
    .reload_acknowledge   (reload_acknowledge)
  );

  cfg_counters u_counters (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ev_frame_done     (ev_frame_done),
    .width_pairs       (width_pairs),
    .frame_height      (frame_height),
    .line_period       (line_period),
    .ev_malformed      (ev_malformed),
    .ev_short_blanking (ev_short_blanking),
    .ev_late_result    (ev_late_result),
    .ev_dropped_result (ev_dropped_result),
    .ev_classified     (ev_classified),
    .snapshot_capture  (snapshot_capture),
    .snapshot          (snapshot)
  );

endmodule
