// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every chain of the netlist
// ----------------------------------------------------------------------------
// Seen to fail on a layout with one flop bypassed in chain 5 and on a chain
// report with wrong lengths (Own sign-off checks, section 3).
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  // The clocks run at unequal periods, so that a flop on the other clock
  // breaks its chain. Each domain counts shifts on its own clock.
  localparam real CORE_PERIOD = 50.0;
  localparam real CFG_PERIOD  = 70.0;
  localparam int  EXTRA       = 200;
  localparam int  SHIFTS      = MAX_LENGTH + EXTRA;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_cfg;
  logic         rst_cfg_n;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic [19:0]  pix_cur;
  logic [19:0]  pix_prv;
  wire          mask_valid;
  wire          mask_sof;
  wire          mask_eol;
  wire  [3:0]   mask_class;
  logic         me_valid;
  logic [35:0]  me_result;
  wire          me_ready;
  logic [287:0] fmb_in;
  wire  [287:0] fmb_out;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  wiarton_logo dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_cur    (pix_cur),
    .pix_prv    (pix_prv),
    .mask_valid (mask_valid),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_class (mask_class),
    .me_valid   (me_valid),
    .me_result  (me_result),
    .me_ready   (me_ready),
    .fmb_in     (fmb_in),
    .fmb_out    (fmb_out),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial clk_core = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial clk_cfg = 1'b0;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // ==========================================================================
  // Patterns and what comes back
  // ==========================================================================
  bit   pattern  [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS];

  // Before each rising edge of its clock a chain's output is sampled and the
  // next bit is driven, so after n shifts a chain of length L shows the bit
  // driven at shift n - L.
  task automatic shift_domain(bit on_cfg);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      if (on_cfg) @(negedge clk_cfg);
      else        @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_CFG[chain] == on_cfg) begin
          observed[chain][shift] = scan_out[chain];
          scan_in[chain]         = pattern[chain][shift];
        end
      end
    end
  endtask

  // The shortest delay after which the rest of the output follows the pattern;
  // 0 where none does.
  function automatic int delay_of(int chain);
    for (int delay = 1; delay <= SHIFTS - EXTRA / 2; delay++) begin
      bit match = 1'b1;
      for (int shift = delay; shift < SHIFTS && match; shift++)
        if (observed[chain][shift] !== pattern[chain][shift - delay]) match = 1'b0;
      if (match) return delay;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Shift mode from an unknown state: the reset pins stay high, and test_mode
  // hands them straight to the flops.
  initial begin
    int failures;
    int measured;

    pix_valid  = 1'b0;
    pix_sof    = 1'b0;
    pix_eol    = 1'b0;
    pix_cur    = '0;
    pix_prv    = '0;
    me_valid   = 1'b0;
    me_result  = '0;
    fmb_in     = '0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++)
        pattern[chain][shift] = $urandom_range(1);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = delay_of(chain);
      if (measured == CHAIN_LENGTH[chain]) begin
        $display("chain %2d %s %4d flops: pattern back after exactly %0d shifts", chain,
                 CHAIN_ON_CFG[chain] ? "clk_cfg " : "clk_core", CHAIN_LENGTH[chain], measured);
      end else begin
        failures++;
        if (measured == 0)
          $error("chain %0d (%0d flops reported) is broken: its output never follows the pattern", chain, CHAIN_LENGTH[chain]);
        else
          $error("chain %0d returns the pattern after %0d shifts, the report gives %0d flops", chain, measured, CHAIN_LENGTH[chain]);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d flops, each pattern back after exactly its chain's length", CHAINS, FLOPS);
    else
      $display("SCAN FAIL: %0d of %0d chains broken or of another length", failures, CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #(CFG_PERIOD * (SHIFTS + 20));
    $display("SCAN FAIL: watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
