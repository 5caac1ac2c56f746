// ----------------------------------------------------------------------------
// cfg_core_side.sv : clk_core ends of the register crossings
// ----------------------------------------------------------------------------
module cfg_core_side
  import logo_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    peer_rst_n,
  input  logic    scan_en,
  input  logic    frame_start,

  // Configuration bundle
  input  config_t bundle,
  input  logic    config_request,
  output logic    config_acknowledge,
  output config_t applied_config,

  // Counter snapshot
  input  logic    snapshot_request,
  output logic    snapshot_acknowledge,
  output logic    snapshot_capture,

  // Reload request
  output logic    reload_request,
  input  logic    reload_acknowledge
);

  localparam int FOLLOW_CLOCKS = 4;
  localparam int START_CLOCKS  = 64;

  logic    follow;
  logic    start_delay;
  logic    capture_enable;
  logic    request_enable;
  logic    config_request_synced;
  logic    config_capture;
  logic    pending_clk;
  logic    applied_clk;
  config_t pending;
  logic    snapshot_request_synced;
  logic    reload_acknowledge_synced;
  logic    reload_wanted;

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------

  cfg_settle #(
    .FOLLOW_CLOCKS (FOLLOW_CLOCKS),
    .START_CLOCKS  (START_CLOCKS)
  ) u_settle (
    .clk         (clk),
    .rst_n       (rst_n),
    .peer_rst_n  (peer_rst_n),
    .follow      (follow),
    .start_delay (start_delay)
  );

  // A cfg reset opens the windows between clock edges. They are sampled once,
  // so that the clock gate of the pending copy sees a change at an edge only
  // and a capture is either whole or absent. The follow window thereby lasts
  // one clock longer, which also covers the synchronizers' reset values after
  // a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      request_enable <= 1'b0;
    end else begin
      capture_enable <= ~follow;
      request_enable <= ~start_delay;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bundle
  // --------------------------------------------------------------------------

  sync_2ff u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_synced;
    end
  end

  assign config_capture = capture_enable & (config_request_synced ^ config_acknowledge);

  // Pending copy. Both clock gates below also open during reset, so that the
  // defaults load even where a simulation starts with the reset already low.
  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (config_capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= CONFIG_DEFAULT;
    end else begin
      pending <= bundle;
    end
  end

  // Applied configuration
  clock_gate u_gate_applied (
    .clk         (clk),
    .enable      (frame_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_config <= CONFIG_DEFAULT;
    end else begin
      applied_config <= pending;
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshot
  // --------------------------------------------------------------------------

  sync_2ff u_sync_snapshot_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_synced;
    end
  end

  assign snapshot_capture = capture_enable & (snapshot_request_synced ^ snapshot_acknowledge);

  // --------------------------------------------------------------------------
  // Reload request
  // --------------------------------------------------------------------------

  sync_2ff u_sync_reload_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload_acknowledge),
    .q     (reload_acknowledge_synced)
  );

  // The request is set to the settled acknowledge and toggled in one step, so
  // the cfg side sees a new request whatever its acknowledge held before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_request <= 1'b0;
      reload_wanted  <= 1'b1;
    end else if (request_enable && reload_wanted) begin
      reload_request <= ~reload_acknowledge_synced;
      reload_wanted  <= 1'b0;
    end
  end

endmodule
