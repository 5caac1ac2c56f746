// ----------------------------------------------------------------------------
// cfg_host_side.sv : clk_cfg ends of the register crossings
// ----------------------------------------------------------------------------
module cfg_host_side
  import logo_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    peer_rst_n,
  input  logic    scan_en,

  // Register file
  input  config_t config_registers,
  input  logic    config_written,
  input  logic    snapshot_requested,
  output logic    config_pending,
  output logic    snapshot_busy,
  output logic    snapshot_error,
  output logic    snapshot_valid,
  output logic    core_in_reset,

  // Configuration bundle
  output config_t bundle,
  output logic    config_request,
  input  logic    config_acknowledge,

  // Counter snapshot
  output logic    snapshot_request,
  input  logic    snapshot_acknowledge,

  // Reload request
  input  logic    reload_request,
  output logic    reload_acknowledge
);

  localparam int FOLLOW_CLOCKS = 2;
  localparam int START_CLOCKS  = 8;

  logic follow;
  logic start_delay;
  logic capture_enable;
  logic core_running;
  logic aligned;
  logic align;
  logic ready;
  logic reload_request_synced;
  logic reload_capture;
  logic config_acknowledge_synced;
  logic config_open;
  logic config_dirty;
  logic config_start;
  logic bundle_clk;
  logic snapshot_acknowledge_synced;
  logic snapshot_done;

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

  // The follow window is sampled once, so it ends one clock later. After a
  // cfg reset the request synchronizer shows its reset value for two clocks,
  // and the acknowledge needs a third to take the real request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      aligned        <= 1'b0;
    end else begin
      capture_enable <= ~follow;
      aligned        <= ~start_delay;
    end
  end

  // The sources take the settled acknowledges in the first clock after the
  // start delay. A core reset clears the count at once, not at the next edge,
  // so that ready falls at least one clock before a reset-made acknowledge
  // can leave its synchronizer.
  assign align         = ~start_delay & ~aligned;
  assign ready         = ~start_delay & aligned;
  assign core_in_reset = ~ready;

  // --------------------------------------------------------------------------
  // Reload request
  // --------------------------------------------------------------------------

  sync_2ff u_sync_reload_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload_request),
    .q     (reload_request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_acknowledge <= 1'b0;
    end else begin
      reload_acknowledge <= reload_request_synced;
    end
  end

  assign reload_capture = capture_enable & (reload_request_synced ^ reload_acknowledge);

  // --------------------------------------------------------------------------
  // Configuration bundle
  // --------------------------------------------------------------------------

  sync_2ff u_sync_config_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_synced)
  );

  assign config_open  = config_request ^ config_acknowledge_synced;
  assign config_start = ready & config_dirty & ~config_open;

  // A reload is answered as if every register had been written. A core reset
  // also marks the configuration pending at once, since the core has lost it,
  // and the bundle then goes after the start delay without waiting for the
  // reload request.
  always_ff @(posedge clk or negedge peer_rst_n) begin
    if (!peer_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      config_dirty   <= 1'b0;
    end else begin
      if (align) begin
        config_request <= config_acknowledge_synced;
      end else if (config_start) begin
        config_request <= ~config_request;
      end

      if (config_written || reload_capture || !core_running) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end
    end
  end

  assign config_pending = config_dirty | config_open;

  // Held bundle, no reset so that a cfg reset leaves it stable for the core
  clock_gate u_gate_bundle (
    .clk         (clk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle <= config_registers;
  end

  // --------------------------------------------------------------------------
  // Counter snapshot
  // --------------------------------------------------------------------------

  sync_2ff u_sync_snapshot_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_synced)
  );

  assign snapshot_done = snapshot_busy & ~(snapshot_request ^ snapshot_acknowledge_synced);

  // Not ready takes priority over a completion in the same clock, so an
  // acknowledge that a core reset produced never marks the snapshot valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_busy    <= 1'b0;
      snapshot_error   <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else if (!ready) begin
      snapshot_busy  <= 1'b0;
      snapshot_valid <= 1'b0;
      if (snapshot_busy || snapshot_requested) begin
        snapshot_error <= 1'b1;
      end
      if (align) begin
        snapshot_request <= snapshot_acknowledge_synced;
      end
    end else if (snapshot_requested && !snapshot_busy) begin
      snapshot_request <= ~snapshot_request;
      snapshot_busy    <= 1'b1;
      snapshot_error   <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_busy  <= 1'b0;
      snapshot_valid <= 1'b1;
    end
  end

endmodule
