// ----------------------------------------------------------------------------
// lp_large_frame_tb.sv : one frame of more than 4,096 blocks
// ----------------------------------------------------------------------------
module lp_large_frame_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import logo_model::*;

  // ==========================================================================
  // Frame
  // ==========================================================================
  // Full width at 640 rows gives 4,800 blocks in 40 block rows. The progress
  // counts of block_stats are 13 bits wide, so a block index of 4,096 or more
  // is judged by their upper half, which no run of the locked testbench
  // reaches. Each block row then expires 16 rows after it is complete.
  localparam int  WIDTH       = MAX_WIDTH;
  localparam int  HEIGHT      = 640;
  localparam int  PAIRS       = WIDTH / 2;
  localparam int  LINE_PERIOD = PAIRS + MIN_HBLANK;
  localparam int  COLUMNS     = WIDTH / BLOCK;
  localparam int  BLOCKS      = COLUMNS * ((HEIGHT + BLOCK - 1) / BLOCK);
  localparam int  SETTLE      = (BLANKING_PERIODS + FLUSH_LINES + 2) * LINE_PERIOD;

  localparam int  SWEEP_DONE  = 800;
  localparam int  CFG_TIMEOUT = 400;
  localparam int  MAX_ERRORS  = 30;
  localparam real CFG_PERIOD  = 37.037;
  localparam real WATCHDOG_NS = 8.0e6;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_sof = 1'b0;
  logic         pix_eol = 1'b0;
  logic [19:0]  pix_cur = '0;
  logic [19:0]  pix_prv = '0;
  logic         mask_valid;
  logic         mask_sof;
  logic         mask_eol;
  logic [3:0]   mask_class;
  logic         me_valid = 1'b0;
  logic [35:0]  me_result = '0;
  logic         me_ready;
  logic [287:0] fmb_in = '0;
  logic [287:0] fmb_out;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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
  // Bench state
  // ==========================================================================
  real    core_period;
  int     errors = 0;
  longint now = 0;
  bit     started = 1'b0;
  bit     frame_on = 1'b0;
  longint frame_clock = 0;
  int     results_sent = 0;
  bit     presenting = 1'b0;
  event   core_tick;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [large_frame] clock %0d: %s", now, text);
    if (errors >= MAX_ERRORS) $fatal(1, "too many errors");
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.4175;
    #(core_period / 4.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(CFG_PERIOD / 3.0);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // ==========================================================================
  // Pixels and results
  // ==========================================================================
  function automatic bit [9:0] texture(int x, int y, int salt);
    bit [31:0] h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77 ^ 32'(salt) * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return 10'(200 + h % 600);
  endfunction

  // Inputs change just after the falling edge, and a result counts as taken
  // when me_ready is high with it, for the rising edge that follows.
  always @(negedge clk_core) if (started) begin
    now++;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    if (frame_on) begin
      automatic int line = int'(frame_clock / LINE_PERIOD);
      automatic int pair = int'(frame_clock % LINE_PERIOD);
      if (line < HEIGHT && pair < PAIRS) begin
        pix_valid = 1'b1;
        pix_sof   = line == 0 && pair == 0;
        pix_eol   = pair == PAIRS - 1;
        pix_cur   = {texture(2 * pair + 1, line, 1), texture(2 * pair, line, 1)};
        pix_prv   = {texture(2 * pair + 1, line, 2), texture(2 * pair, line, 2)};
      end
      frame_clock++;
    end

    // Every block's result waits under back-pressure until its block is
    // complete, so each is presented as soon as the one before it is taken
    if (!presenting && frame_clock > 1 && results_sent < BLOCKS) begin
      presenting = 1'b1;
      me_result  = {results_sent == 0, 8'd0, 9'd0, 18'(results_sent % 4000)};
    end
    me_valid = presenting;

    #0.1;
    if ($isunknown(me_ready)) fail("me_ready is unknown");
    else if (presenting && me_ready) begin
      presenting = 1'b0;
      results_sent++;
    end
    -> core_tick;
  end

  task automatic wait_clocks(int count);
    repeat (count) @(core_tick);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic cfg_access(input bit write, input int address, input bit [31:0] data, output bit [31:0] read_data);
    bit acked = 0;
    read_data = 0;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = 8'(address);
    cfg_wdata = data;
    for (int waited = 0; waited < CFG_TIMEOUT && !acked; waited++) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        acked     = 1;
      end
    end
    if (!acked) fail($sformatf("no cfg_ack for address %h", address));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
  endtask

  task automatic expect_counter(int address, bit [31:0] expected, string name);
    bit [31:0] value;
    cfg_access(0, address, 0, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else $display("%s %0d", name, value);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    bit [31:0] status;

    fork
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    // Reset
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    started    = 1'b1;
    #(5 * CFG_PERIOD);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(core_tick);
    rst_core_n = 1'b1;
    wait_clocks(SWEEP_DONE);

    // Frame and the flush lines behind it
    frame_on = 1'b1;
    wait_clocks(HEIGHT * LINE_PERIOD + SETTLE);
    if (results_sent != BLOCKS) fail($sformatf("%0d of %0d results taken", results_sent, BLOCKS));

    // Counters through a snapshot
    cfg_access(1, ADDR_SNAPSHOT, 0, status);
    for (int tries = 0; tries < 20; tries++) begin
      cfg_access(0, ADDR_STATUS, 0, status);
      if (status[STATUS_SNAPSHOT_VALID] && !status[STATUS_SNAPSHOT_BUSY]) break;
    end
    if (!status[STATUS_SNAPSHOT_VALID] || status[STATUS_SNAPSHOT_BUSY])
      fail($sformatf("snapshot not taken, STATUS %b", status[4:0]));
    expect_counter(ADDR_LATE_RESULTS, 0, "LATE_RESULTS");
    expect_counter(ADDR_DROPPED_RESULTS, 0, "DROPPED_RESULTS");
    expect_counter(ADDR_CLASSIFIED, BLOCKS, "CLASSIFIED");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
