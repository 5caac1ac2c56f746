// ----------------------------------------------------------------------------
// wiarton_logo.sv : logo and caption detector, top level
// ----------------------------------------------------------------------------
module wiarton_logo (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // Pixel input
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic [19:0]  pix_cur,
  input  logic [19:0]  pix_prv,

  // Mask output
  output logic         mask_valid,
  output logic         mask_sof,
  output logic         mask_eol,
  output logic [3:0]   mask_class,

  // Motion estimator link
  input  logic         me_valid,
  input  logic [35:0]  me_result,
  output logic         me_ready,

  // Frame-memory read bus
  input  logic [287:0] fmb_in,
  output logic [287:0] fmb_out,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  through_bus u_through_bus (
    .clk     (clk_core),
    .bus_in  (fmb_in),
    .bus_out (fmb_out)
  );

endmodule
