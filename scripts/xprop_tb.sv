// ----------------------------------------------------------------------------
// xprop_tb.sv : four-state start-up of the control outputs
// ----------------------------------------------------------------------------
// Seen to fail on a copy of the RTL whose skid buffer lost the reset values of
// head_valid and tail_valid (Own sign-off checks, section 3).
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 8.4175;
  localparam real CFG_PERIOD   = 37.037;
  localparam int  WIDTH_PAIRS  = 32;
  localparam int  LINE_PERIOD  = 48;
  localparam int  LINES        = 32;
  localparam int  SETTLE       = 1200;
  localparam int  CFG_TIMEOUT  = 400;
  localparam int  REPORT_LIMIT = 20;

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
  logic         mask_valid;
  logic         mask_sof;
  logic         mask_eol;
  logic [3:0]   mask_class;
  logic         me_valid;
  logic [35:0]  me_result;
  logic         me_ready;
  logic [287:0] fmb_in;
  logic [287:0] fmb_out;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
  // Monitors
  // ==========================================================================
  // Each domain's outputs are judged from 1 ns after its reset pin first
  // falls, since the reset is asserted asynchronously.
  logic        core_watch = 1'b0;
  logic        cfg_watch  = 1'b0;
  int unsigned core_samples;
  int unsigned cfg_samples;
  int unsigned unknown_samples;
  int unsigned mask_pairs;
  int unsigned acks;
  int unsigned failures;

  always @(negedge rst_core_n) if (!core_watch) #1 core_watch = 1'b1;
  always @(negedge rst_cfg_n)  if (!cfg_watch)  #1 cfg_watch  = 1'b1;

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown({me_ready, mask_valid, mask_sof, mask_eol, scan_out})) begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT)
          $error("%0t: unknown core output me_ready=%b mask_valid=%b mask_sof=%b mask_eol=%b scan_out=%b",
                 $realtime, me_ready, mask_valid, mask_sof, mask_eol, scan_out);
      end
      if (mask_valid === 1'b1) mask_pairs++;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_watch) begin
      cfg_samples++;
      if ($isunknown({cfg_ack, cfg_rdata})) begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT) $error("%0t: unknown cfg_ack=%b cfg_rdata=%h", $realtime, cfg_ack, cfg_rdata);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic idle_inputs();
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_cur   = '0;
    pix_prv   = '0;
    me_valid  = 1'b0;
    me_result = '0;
    fmb_in    = '0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  endtask

  task automatic core_clocks(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // The host holds the request until it samples cfg_ack high.
  task automatic cfg_access(logic write, logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack === 1'b1) begin
      acks++;
    end else begin
      failures++;
      $error("%0t: no cfg_ack for address 0x%02h after %0d clocks", $realtime, address, waited);
    end
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  endtask

  task automatic send_frame(int lines);
    for (int line = 0; line < lines; line++) begin
      for (int slot = 0; slot < LINE_PERIOD; slot++) begin
        @(negedge clk_core);
        pix_valid = slot < WIDTH_PAIRS;
        pix_sof   = line == 0 && slot == 0;
        pix_eol   = slot == WIDTH_PAIRS - 1;
        pix_cur   = slot < WIDTH_PAIRS ? 20'($urandom) : '0;
        pix_prv   = slot < WIDTH_PAIRS ? 20'($urandom) : '0;
      end
    end
    @(negedge clk_core);
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_cur   = '0;
    pix_prv   = '0;
  endtask

  task automatic pulse_core_reset(int clocks);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_clocks(clocks);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Registers and memories start unknown. Inputs are known from time 0 and
  // both reset pins high, so nothing is initialized until each reset falls.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    idle_inputs();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    core_clocks(20);

    // Both resets, cfg first, released in the opposite order
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_core_n = 1'b0;
    core_clocks(16);
    rst_core_n = 1'b1;
    core_clocks(40);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    core_clocks(SETTLE);

    // Register port, STATUS around an ignored write, then one whole frame
    cfg_access(1'b0, 8'h00, '0);
    cfg_access(1'b1, 8'h02, 32'd300);
    cfg_access(1'b0, 8'h02, '0);
    cfg_access(1'b0, 8'h08, '0);
    cfg_access(1'b1, 8'h0C, '0);
    cfg_access(1'b0, 8'h08, '0);
    cfg_access(1'b0, 8'h08, '0);
    send_frame(LINES);
    core_clocks(5 * LINE_PERIOD + 100);

    // A core reset alone in the middle of a frame
    fork
      send_frame(LINES);
      begin
        core_clocks(12 * LINE_PERIOD + 7);
        pulse_core_reset(3);
      end
    join
    core_clocks(SETTLE);

    // A cfg reset alone with a request open: that transfer is lost and repeated
    @(negedge clk_cfg);
    cfg_req  = 1'b1;
    cfg_addr = 8'h08;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    cfg_addr  = '0;
    repeat (2) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (16) @(negedge clk_cfg);
    cfg_access(1'b0, 8'h08, '0);
    core_clocks(200);

    if (core_samples == 0 || cfg_samples == 0) begin
      failures++;
      $error("no samples were judged (core %0d, cfg %0d)", core_samples, cfg_samples);
    end
    if (mask_pairs == 0) begin
      failures++;
      $error("the frame gave no mask pair, so mask_valid was never exercised");
    end
    if (unknown_samples == 0 && failures == 0)
      $display("XPROP PASS: 0 unknown of %0d core and %0d cfg samples, %0d mask pairs, %0d acknowledges",
               core_samples, cfg_samples, mask_pairs, acks);
    else
      $display("XPROP FAIL: %0d unknown of %0d core and %0d cfg samples, %0d other faults",
               unknown_samples, core_samples, cfg_samples, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000);
    $display("XPROP FAIL: watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
