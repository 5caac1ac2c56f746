// ----------------------------------------------------------------------------
// through_bus.sv : frame-memory read bus, two register stages
// ----------------------------------------------------------------------------
module through_bus #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  // Stage A at the west edge, stage B at the east edge
  logic [WIDTH-1:0] stage_a;
  logic [WIDTH-1:0] stage_b;

  always_ff @(posedge clk) begin
    stage_a <= bus_in;
    stage_b <= stage_a;
  end

  assign bus_out = stage_b;

endmodule
