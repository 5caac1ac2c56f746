// ----------------------------------------------------------------------------
// wiarton_logo.sv : logo and caption detector, top level
// ----------------------------------------------------------------------------
module wiarton_logo #(
  parameter int NUM_OFFSETS = 5
) (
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
  // Chains are stitched in the layout flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import logo_pkg::*;

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Pixel stream
  logic        px_valid;
  logic        px_flush;
  logic        px_first;
  logic        px_last;
  logic [9:0]  px_col;
  logic [10:0] px_row;
  logic [19:0] px_cur;
  logic [19:0] px_prv;
  logic        frame_start;
  logic        frame_abort;
  logic [9:0]  width_pairs;
  logic [10:0] frame_height;
  logic [15:0] line_period;
  logic        ev_frame_done;
  logic        ev_malformed;
  logic        ev_short_blanking;
  logic        sweep_done;

  // Gradient stream
  logic        gr_valid;
  logic        gr_last;
  logic [9:0]  gr_col;
  logic [10:0] gr_row;
  logic [1:0]  gr_edge;
  logic [2:0]  gr_bin0;
  logic [2:0]  gr_bin1;

  // Filter fetch
  logic        fetch_enable;
  logic        fetch_bank;
  logic [8:0]  fetch_address;
  logic [63:0] fetch_data;

  // Statistics and state ports
  logic        stats_request;
  logic [8:0]  stats_address;
  logic        stats_grant;
  logic [63:0] stats_data;
  logic [12:0] sad_blocks_done;
  logic [12:0] count_blocks_done;
  logic [12:0] blocks_expired;
  logic        stats_frame_done;
  logic        state_request;
  logic        state_write;
  logic        state_bank;
  logic [8:0]  state_address;
  logic [2:0]  state_lane;
  logic [7:0]  state_byte;
  logic        state_grant;
  logic [63:0] state_data;
  logic        ev_late_result;
  logic        ev_dropped_result;
  logic        ev_classified;

  // Configuration and counters
  config_t     applied_config;
  config_t     config_registers;
  logic        config_written;
  logic        snapshot_requested;
  logic        config_pending;
  logic        snapshot_busy;
  logic        snapshot_error;
  logic        snapshot_valid;
  logic        core_in_reset;
  counters_t   snapshot;

  // Pixel path
  pixel_in u_pixel_in (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_cur           (pix_cur),
    .pix_prv           (pix_prv),
    .sweep_done        (sweep_done),
    .px_valid          (px_valid),
    .px_flush          (px_flush),
    .px_first          (px_first),
    .px_last           (px_last),
    .px_col            (px_col),
    .px_row            (px_row),
    .px_cur            (px_cur),
    .px_prv            (px_prv),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .frame_end         (),
    .width_pairs       (width_pairs),
    .frame_height      (frame_height),
    .line_period       (line_period),
    .ev_frame_done     (ev_frame_done),
    .ev_malformed      (ev_malformed),
    .ev_short_blanking (ev_short_blanking)
  );

  // Window and line buffer signals
  logic             store_shift;
  logic [9:0]       store_col;
  logic [5:1][19:0] store_pair;
  logic             win_valid;
  logic             win_first;
  logic             win_last;
  logic             win_grad;
  logic [9:0]       win_col;
  logic [10:0]      win_row;
  logic [19:0]      win_in;
  logic [19:0]      win_up1;
  logic [19:0]      win_up2;
  logic [9:0]       head_col;
  logic [5:1][19:0] head_pair;
  logic [3:0][19:0] out_row;

  line_buffer u_line_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_flush     (px_flush),
    .px_first     (px_first),
    .px_last      (px_last),
    .px_row       (px_row),
    .px_cur       (px_cur),
    .frame_start  (frame_start),
    .frame_abort  (frame_abort),
    .frame_height (frame_height),
    .store_shift  (store_shift),
    .store_col    (store_col),
    .store_pair   (store_pair)
  );

  window #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_flush     (px_flush),
    .px_first     (px_first),
    .px_last      (px_last),
    .px_col       (px_col),
    .px_row       (px_row),
    .px_cur       (px_cur),
    .frame_height (frame_height),
    .store_shift  (store_shift),
    .store_col    (store_col),
    .store_pair   (store_pair),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_grad     (win_grad),
    .win_col      (win_col),
    .win_row      (win_row),
    .win_in       (win_in),
    .win_up1      (win_up1),
    .win_up2      (win_up2),
    .head_col     (head_col),
    .head_pair    (head_pair),
    .out_row      (out_row)
  );

  gradient u_gradient (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_grad       (win_grad),
    .win_row        (win_row),
    .win_in         (win_in),
    .win_up1        (win_up1),
    .win_up2        (win_up2),
    .frame_abort    (frame_abort),
    .grad_threshold (applied_config.grad_threshold),
    .gr_valid       (gr_valid),
    .gr_first       (),
    .gr_last        (gr_last),
    .gr_col         (gr_col),
    .gr_row         (gr_row),
    .gr_edge        (gr_edge),
    .gr_bin0        (gr_bin0),
    .gr_bin1        (gr_bin1)
  );

  boundary_filter #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_boundary_filter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .px_valid      (px_valid),
    .px_flush      (px_flush),
    .px_first      (px_first),
    .px_last       (px_last),
    .px_col        (px_col),
    .px_row        (px_row),
    .frame_abort   (frame_abort),
    .frame_height  (frame_height),
    .width_pairs   (width_pairs),
    .store_shift   (store_shift),
    .head_col      (head_col),
    .head_pair     (head_pair),
    .out_row       (out_row),
    .win_valid     (win_valid),
    .win_col       (win_col),
    .win_in        (win_in),
    .win_up1       (win_up1),
    .fetch_enable  (fetch_enable),
    .fetch_bank    (fetch_bank),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .mask_valid    (mask_valid),
    .mask_sof      (mask_sof),
    .mask_eol      (mask_eol),
    .mask_class    (mask_class)
  );

  // Statistics and classification
  block_stats u_block_stats (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .width_pairs       (width_pairs),
    .px_valid          (px_valid),
    .px_flush          (px_flush),
    .px_first          (px_first),
    .px_col            (px_col),
    .px_row            (px_row),
    .px_cur            (px_cur),
    .px_prv            (px_prv),
    .gr_valid          (gr_valid),
    .gr_last           (gr_last),
    .gr_col            (gr_col),
    .gr_row            (gr_row),
    .gr_edge           (gr_edge),
    .gr_bin0           (gr_bin0),
    .gr_bin1           (gr_bin1),
    .stats_request     (stats_request),
    .stats_address     (stats_address),
    .stats_grant       (stats_grant),
    .stats_data        (stats_data),
    .sad_blocks_done   (sad_blocks_done),
    .count_blocks_done (count_blocks_done),
    .blocks_expired    (blocks_expired),
    .stats_frame_done  (stats_frame_done)
  );

  classifier u_classifier (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .width_pairs       (width_pairs),
    .applied_config    (applied_config),
    .me_valid          (me_valid),
    .me_result         (me_result),
    .me_ready          (me_ready),
    .stats_request     (stats_request),
    .stats_address     (stats_address),
    .stats_grant       (stats_grant),
    .stats_data        (stats_data),
    .sad_blocks_done   (sad_blocks_done),
    .count_blocks_done (count_blocks_done),
    .blocks_expired    (blocks_expired),
    .stats_frame_done  (stats_frame_done),
    .state_request     (state_request),
    .state_write       (state_write),
    .state_bank        (state_bank),
    .state_address     (state_address),
    .state_lane        (state_lane),
    .state_byte        (state_byte),
    .state_grant       (state_grant),
    .state_data        (state_data),
    .ev_late_result    (ev_late_result),
    .ev_dropped_result (ev_dropped_result),
    .ev_classified     (ev_classified)
  );

  state_store u_state_store (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fetch_enable  (fetch_enable),
    .fetch_bank    (fetch_bank),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .sweep_done    (sweep_done),
    .state_request (state_request),
    .state_write   (state_write),
    .state_bank    (state_bank),
    .state_address (state_address),
    .state_lane    (state_lane),
    .state_byte    (state_byte),
    .state_grant   (state_grant),
    .state_data    (state_data)
  );

  // Register port and crossings
  cfg_regs u_cfg_regs (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .config_registers   (config_registers),
    .config_written     (config_written),
    .snapshot_requested (snapshot_requested),
    .config_pending     (config_pending),
    .snapshot_busy      (snapshot_busy),
    .snapshot_error     (snapshot_error),
    .snapshot_valid     (snapshot_valid),
    .core_in_reset      (core_in_reset),
    .snapshot           (snapshot)
  );

  cfg_cdc u_cfg_cdc (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .config_registers   (config_registers),
    .config_written     (config_written),
    .snapshot_requested (snapshot_requested),
    .config_pending     (config_pending),
    .snapshot_busy      (snapshot_busy),
    .snapshot_error     (snapshot_error),
    .snapshot_valid     (snapshot_valid),
    .core_in_reset      (core_in_reset),
    .snapshot           (snapshot),
    .frame_start        (frame_start),
    .ev_frame_done      (ev_frame_done),
    .width_pairs        (width_pairs),
    .frame_height       (frame_height),
    .line_period        (line_period),
    .ev_malformed       (ev_malformed),
    .ev_short_blanking  (ev_short_blanking),
    .ev_late_result     (ev_late_result),
    .ev_dropped_result  (ev_dropped_result),
    .ev_classified      (ev_classified),
    .applied_config     (applied_config)
  );

  // Frame-memory read bus
  through_bus u_through_bus (
    .clk     (clk_core),
    .bus_in  (fmb_in),
    .bus_out (fmb_out)
  );

  assign scan_out = '0;

endmodule
