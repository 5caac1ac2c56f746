// ----------------------------------------------------------------------------
// classifier.sv : result sequencing and block state update
// ----------------------------------------------------------------------------
module classifier (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Frame events and settings
  input  logic                 frame_start,
  input  logic                 frame_abort,
  input  logic [9:0]           width_pairs,
  input  logo_pkg::config_t    applied_config,

  // Motion estimator link
  input  logic                 me_valid,
  input  logic [35:0]          me_result,
  output logic                 me_ready,

  // Statistics read port and progress
  output logic                 stats_request,
  output logic [8:0]           stats_address,
  input  logic                 stats_grant,
  input  logic [63:0]          stats_data,
  input  logic [12:0]          sad_blocks_done,
  input  logic [12:0]          count_blocks_done,
  input  logic [12:0]          blocks_expired,
  input  logic                 stats_frame_done,

  // State store port
  output logic                 state_request,
  output logic                 state_write,
  output logic                 state_bank,
  output logic [8:0]           state_address,
  output logic [2:0]           state_lane,
  output logic [7:0]           state_byte,
  input  logic                 state_grant,
  input  logic [63:0]          state_data,

  // Counter events
  output logic                 ev_late_result,
  output logic                 ev_dropped_result,
  output logic                 ev_classified
);

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_WAITING = 2'd1,
    MODE_ACTIVE  = 2'd2
  } mode_t;

  typedef enum logic [2:0] {
    STEP_DECIDE      = 3'd0,
    STEP_FETCH_SAD   = 3'd1,
    STEP_FETCH_COUNT = 3'd2,
    STEP_JUDGE       = 3'd3,
    STEP_STATE_READ  = 3'd4,
    STEP_STATE_WAIT  = 3'd5,
    STEP_UPDATE      = 3'd6,
    STEP_STATE_WRITE = 3'd7
  } step_t;

  localparam logic [12:0] LAST_INDEX = 13'h1FFF;

  mode_t       mode;
  step_t       step;
  logic        aborted;
  logic        first_taken;
  logic [12:0] block_index;
  logic [6:0]  block_column;
  logic [6:0]  block_row;
  logic [6:0]  block_columns;

  assign block_columns = width_pairs[9:3];

  // Settings and bits that this unit has no use for
  logic unused_inputs;

  assign unused_inputs = ^{width_pairs[2:0], applied_config.grad_threshold};

  // ==========================================================================
  // Result buffer
  // ==========================================================================

  logic        head_valid;
  logic        head_stale;
  logic [35:0] head_data;
  logic        pop;

  classifier_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (me_valid),
    .in_data    (me_result),
    .in_ready   (me_ready),
    .close      (frame_start),
    .pop        (pop),
    .head_valid (head_valid),
    .head_stale (head_stale),
    .head_data  (head_data)
  );

  logic        head_first;
  logic [7:0]  head_mv_y;
  logic [8:0]  head_mv_x;
  logic [17:0] head_sad;

  assign head_first = head_data[35];
  assign head_mv_y  = head_data[34:27];
  assign head_mv_x  = head_data[26:18];
  assign head_sad   = head_data[17:0];

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic block_late;
  logic block_ready;
  logic block_beyond;
  logic deciding;
  logic frozen;

  assign block_late   = block_index < blocks_expired;
  assign block_ready  = (block_index < sad_blocks_done) & (block_index < count_blocks_done);
  assign block_beyond = stats_frame_done & (block_index >= count_blocks_done);

  // A frame that stops on a malformed condition classifies nothing more.
  // What is held then waits for the next frame close.
  assign frozen   = aborted & (mode != MODE_IDLE);
  assign deciding = (step == STEP_DECIDE) & head_valid & ~frame_start;

  logic take_stale;
  logic take_idle;
  logic take_open;
  logic take_waiting_drop;
  logic take_extra_first;
  logic take_late;
  logic take_launch;
  logic take_beyond;
  logic active_normal;

  assign take_stale        = deciding & head_stale;
  assign take_idle         = deciding & ~head_stale & (mode == MODE_IDLE);
  assign take_open         = deciding & ~head_stale & ~frozen & (mode == MODE_WAITING) & head_first;
  assign take_waiting_drop = deciding & ~head_stale & ~frozen & (mode == MODE_WAITING) & ~head_first;
  assign active_normal     = deciding & ~head_stale & ~frozen & (mode == MODE_ACTIVE);
  assign take_extra_first  = active_normal & head_first & ~first_taken;
  assign take_late         = active_normal & ~take_extra_first & block_late;
  assign take_launch       = active_normal & ~take_extra_first & ~block_late & block_ready;
  assign take_beyond       = active_normal & ~take_extra_first & ~block_late & ~block_ready & block_beyond;

  logic classified_now;
  logic advance;

  assign classified_now = (step == STEP_STATE_WRITE) & state_grant;
  assign pop            = take_stale | take_idle | take_waiting_drop | take_extra_first | take_late | take_beyond | classified_now;
  assign advance        = take_late | take_beyond | classified_now;

  // ==========================================================================
  // Sequencing state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      aborted      <= 1'b0;
      first_taken  <= 1'b0;
      block_index  <= '0;
      block_column <= '0;
      block_row    <= '0;
    end else if (frame_start) begin
      mode        <= MODE_WAITING;
      aborted     <= 1'b0;
      first_taken <= 1'b0;
    end else begin
      if (frame_abort && mode != MODE_IDLE) begin
        aborted <= 1'b1;
      end

      if (take_open) begin
        mode         <= MODE_ACTIVE;
        first_taken  <= 1'b1;
        block_index  <= '0;
        block_column <= '0;
        block_row    <= '0;
      end else if (pop) begin
        first_taken <= 1'b0;
      end

      if (advance) begin
        if (block_index != LAST_INDEX) begin
          block_index <= block_index + 13'd1;
        end
        if (block_column + 7'd1 == block_columns) begin
          block_column <= '0;
          block_row    <= block_row + 7'd1;
        end else begin
          block_column <= block_column + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Block pipeline
  // ==========================================================================

  logic judge_done;
  logic judge_steady;
  logic judge_caption;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_DECIDE;
    end else if (frame_start) begin
      step <= STEP_DECIDE;
    end else begin
      case (step)
        STEP_DECIDE: begin
          if (take_launch) begin
            step <= STEP_FETCH_SAD;
          end
        end
        STEP_FETCH_SAD: begin
          if (stats_grant) begin
            step <= STEP_FETCH_COUNT;
          end
        end
        STEP_FETCH_COUNT: begin
          if (stats_grant) begin
            step <= STEP_JUDGE;
          end
        end
        STEP_JUDGE: begin
          if (judge_done) begin
            step <= STEP_STATE_READ;
          end
        end
        STEP_STATE_READ: begin
          if (state_grant) begin
            step <= STEP_STATE_WAIT;
          end
        end
        STEP_STATE_WAIT: begin
          step <= STEP_UPDATE;
        end
        STEP_UPDATE: begin
          step <= STEP_STATE_WRITE;
        end
        STEP_STATE_WRITE: begin
          if (state_grant) begin
            step <= STEP_DECIDE;
          end
        end
        default: begin
          step <= STEP_DECIDE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Statistics fetch
  // ==========================================================================

  // Read data sits in the statistics capture register two clocks after the
  // grant, and only for that clock.
  logic [1:0] fetch_pending;
  logic [1:0] fetch_is_count;

  assign stats_request = ((step == STEP_FETCH_SAD) | (step == STEP_FETCH_COUNT)) & ~frame_start;
  assign stats_address = {block_column, block_row[0], step == STEP_FETCH_COUNT};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending  <= '0;
      fetch_is_count <= '0;
    end else begin
      fetch_pending  <= {fetch_pending[0] & ~frame_start, stats_request & stats_grant};
      fetch_is_count <= {fetch_is_count[0], step == STEP_FETCH_COUNT};
    end
  end

  logic        sad_arrives;
  logic        counts_arrive;
  logic [17:0] zero_sad;
  logic        zero_sad_clk;

  assign sad_arrives   = fetch_pending[1] & ~fetch_is_count[1] & ~frame_start;
  assign counts_arrive = fetch_pending[1] & fetch_is_count[1] & ~frame_start;

  clock_gate u_gate_zero_sad (
    .clk         (clk),
    .enable      (sad_arrives),
    .test_enable (scan_en),
    .gated_clk   (zero_sad_clk)
  );

  always_ff @(posedge zero_sad_clk) begin
    zero_sad <= stats_data[17:0];
  end

  classifier_judge u_judge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (counts_arrive),
    .cancel          (frame_start),
    .count_word      (stats_data),
    .zero_sad        (zero_sad),
    .candidate_sad   (head_sad),
    .candidate_still ((head_mv_x == 9'd0) & (head_mv_y == 8'd0)),
    .sad_margin      (applied_config.sad_margin),
    .edge_min        (applied_config.edge_min),
    .dominance       (applied_config.dominance),
    .done            (judge_done),
    .steady          (judge_steady),
    .caption         (judge_caption)
  );

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [5:0] old_confidence;
  logic [6:0] raised;
  logic [6:0] lowered;
  logic [5:0] new_confidence;
  logic [1:0] new_class;

  assign state_request = ((step == STEP_STATE_READ) | (step == STEP_STATE_WRITE)) & ~frame_start;
  assign state_write   = step == STEP_STATE_WRITE;
  assign state_bank    = block_row[0];
  assign state_address = 9'({block_row[6:1], 4'b0000} - {4'b0000, block_row[6:1]} + {6'd0, block_column[6:3]});
  assign state_lane    = block_column[2:0];

  assign old_confidence = state_data[{block_column[2:0], 3'b000} +: 6];
  assign raised         = {1'b0, old_confidence} + {1'b0, applied_config.conf_inc};
  assign lowered        = {1'b0, old_confidence} - {1'b0, applied_config.conf_dec};

  always_comb begin
    if (judge_steady) begin
      new_confidence = raised[6] ? 6'd63 : raised[5:0];
    end else begin
      new_confidence = lowered[6] ? 6'd0 : lowered[5:0];
    end

    if (new_confidence < applied_config.cand_level) begin
      new_class = 2'd0;
    end else if (new_confidence < applied_config.overlay_level) begin
      new_class = 2'd1;
    end else if (judge_caption) begin
      new_class = 2'd3;
    end else begin
      new_class = 2'd2;
    end
  end

  logic update_clk;

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (step == STEP_UPDATE),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    state_byte <= {new_class, new_confidence};
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_late_result    <= 1'b0;
      ev_dropped_result <= 1'b0;
      ev_classified     <= 1'b0;
    end else begin
      ev_late_result    <= take_stale | take_late;
      ev_dropped_result <= take_idle | take_waiting_drop | take_extra_first | take_beyond;
      ev_classified     <= classified_now;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(step != STEP_DECIDE && mode != MODE_ACTIVE))
    else $error("classifier: block in flight outside the active state");

  assert property (@(posedge clk) disable iff (!rst_n) !(step != STEP_DECIDE && !head_valid))
    else $error("classifier: block in flight without its result");

  assert property (@(posedge clk) disable iff (!rst_n) !(judge_done && step != STEP_JUDGE))
    else $error("classifier: judge result without a block waiting for it");

endmodule
