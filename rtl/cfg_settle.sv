// ----------------------------------------------------------------------------
// cfg_settle.sv : settling count after either reset of a crossing
// ----------------------------------------------------------------------------
module cfg_settle #(
  parameter int CLOCKS       = 8,
  parameter int TRACK_CLOCKS = CLOCKS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  output logic settling,
  output logic tracking
);

  localparam int COUNT_BITS = $clog2(CLOCKS);

  logic                  restart_n;
  logic [COUNT_BITS-1:0] count;
  logic                  done;

  // Both resets release on this clock and assert only from their pins, so
  // their product releases on this clock too and carries no pulse
  assign restart_n = rst_n & peer_rst_n;

  always_ff @(posedge clk or negedge restart_n) begin
    if (!restart_n) begin
      count <= '0;
      done  <= 1'b0;
    end else if (!done) begin
      count <= count + 1'b1;
      done  <= (count == COUNT_BITS'(CLOCKS - 1));
    end
  end

  assign settling = ~done;

  // Tracking window
  if (TRACK_CLOCKS < CLOCKS) begin : g_short_track
    assign tracking = ~done & (count < COUNT_BITS'(TRACK_CLOCKS));
  end else begin : g_full_track
    assign tracking = ~done;
  end

endmodule
