// ----------------------------------------------------------------------------
// cfg_counters.sv : event counters and held snapshot on clk_core
// ----------------------------------------------------------------------------
module cfg_counters
  import logo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Events
  input  logic        ev_frame_done,
  input  logic [9:0]  width_pairs,
  input  logic [10:0] frame_height,
  input  logic [15:0] line_period,
  input  logic        ev_malformed,
  input  logic        ev_short_blanking,
  input  logic        ev_late_result,
  input  logic        ev_dropped_result,
  input  logic        ev_classified,

  // Snapshot
  input  logic        snapshot_capture,
  output counters_t   snapshot
);

  logic        frame_done;
  logic        malformed_event;
  logic        short_blanking_event;
  logic        late_result_event;
  logic        dropped_result_event;
  logic        classified_event;
  logic        arrival_clk;
  logic [9:0]  arrived_width_pairs;
  logic [10:0] arrived_height;
  logic [15:0] arrived_line_period;
  logic [31:0] frames;
  logic [31:0] malformed;
  logic [31:0] short_blanking;
  logic [31:0] late_results;
  logic [31:0] dropped_results;
  logic [31:0] classified;
  logic        frame_clk;
  logic [9:0]  last_width_pairs;
  logic [10:0] last_height;
  logic [15:0] last_line_period;
  logic        snapshot_clk;
  logic [31:0] held_frames;
  logic [9:0]  held_width_pairs;
  logic [10:0] held_height;
  logic [15:0] held_line_period;
  logic [31:0] held_malformed;
  logic [31:0] held_short_blanking;
  logic [31:0] held_late_results;
  logic [31:0] held_dropped_results;
  logic [31:0] held_classified;

  // --------------------------------------------------------------------------
  // Event inputs
  // --------------------------------------------------------------------------

  // The events come from units all over the core. They are registered here
  // first, together with the frame's geometry, so that the 32-bit increments
  // start from a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done           <= 1'b0;
      malformed_event      <= 1'b0;
      short_blanking_event <= 1'b0;
      late_result_event    <= 1'b0;
      dropped_result_event <= 1'b0;
      classified_event     <= 1'b0;
    end else begin
      frame_done           <= ev_frame_done;
      malformed_event      <= ev_malformed;
      short_blanking_event <= ev_short_blanking;
      late_result_event    <= ev_late_result;
      dropped_result_event <= ev_dropped_result;
      classified_event     <= ev_classified;
    end
  end

  clock_gate u_gate_arrival (
    .clk         (clk),
    .enable      (ev_frame_done),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrived_width_pairs <= width_pairs;
    arrived_height      <= frame_height;
    arrived_line_period <= line_period;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames          <= '0;
      malformed       <= '0;
      short_blanking  <= '0;
      late_results    <= '0;
      dropped_results <= '0;
      classified      <= '0;
    end else begin
      if (frame_done) begin
        frames <= frames + 1'b1;
      end
      if (malformed_event) begin
        malformed <= malformed + 1'b1;
      end
      if (short_blanking_event) begin
        short_blanking <= short_blanking + 1'b1;
      end
      if (late_result_event) begin
        late_results <= late_results + 1'b1;
      end
      if (dropped_result_event) begin
        dropped_results <= dropped_results + 1'b1;
      end
      if (classified_event) begin
        classified <= classified + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Geometry and line period of the last good frame
  // --------------------------------------------------------------------------

  // Loaded in the same clock as FRAMES, so a snapshot never pairs one frame's
  // geometry with the count of the one before. The gate also opens during
  // reset, which clears the registers even where a simulation starts with the
  // reset already low.
  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_width_pairs <= '0;
      last_height      <= '0;
      last_line_period <= '0;
    end else begin
      last_width_pairs <= arrived_width_pairs;
      last_height      <= arrived_height;
      last_line_period <= arrived_line_period;
    end
  end

  // --------------------------------------------------------------------------
  // Held snapshot
  // --------------------------------------------------------------------------

  // No reset: the register is read only after a capture has filled it, and a
  // core reset must not change it while clk_cfg may be sampling it.
  clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_frames          <= frames;
    held_width_pairs     <= last_width_pairs;
    held_height          <= last_height;
    held_line_period     <= last_line_period;
    held_malformed       <= malformed;
    held_short_blanking  <= short_blanking;
    held_late_results    <= late_results;
    held_dropped_results <= dropped_results;
    held_classified      <= classified;
  end

  assign snapshot.frames          = held_frames;
  assign snapshot.geometry        = {5'd0, held_height, 5'd0, held_width_pairs, 1'b0};
  assign snapshot.line_period     = {16'd0, held_line_period};
  assign snapshot.malformed       = held_malformed;
  assign snapshot.short_blanking  = held_short_blanking;
  assign snapshot.late_results    = held_late_results;
  assign snapshot.dropped_results = held_dropped_results;
  assign snapshot.classified      = held_classified;

endmodule
