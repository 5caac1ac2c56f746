// ----------------------------------------------------------------------------
// scan_clock_gate.v : clock gate model for the shift simulation
// ----------------------------------------------------------------------------
// The kit's Liberty gives sg13g2_slgcp_1 as a state table, which read_liberty
// leaves out of the models it writes. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
