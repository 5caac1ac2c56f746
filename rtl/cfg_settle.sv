// ----------------------------------------------------------------------------
// cfg_settle.sv : follow and start windows after a crossing reset
// ----------------------------------------------------------------------------
module cfg_settle #(
  parameter int FOLLOW_CLOCKS = 2,
  parameter int START_CLOCKS  = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  output logic follow,
  output logic start_delay
);

  localparam int COUNT_BITS = $clog2(START_CLOCKS);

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
      done  <= (count == COUNT_BITS'(START_CLOCKS - 1));
    end
  end

  assign start_delay = ~done;
  assign follow      = ~done & (count < COUNT_BITS'(FOLLOW_CLOCKS));

endmodule
