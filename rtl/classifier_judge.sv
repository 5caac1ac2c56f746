// ----------------------------------------------------------------------------
// classifier_judge.sv : static and edged tests of one block
// ----------------------------------------------------------------------------
module classifier_judge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        cancel,

  // Statistics and estimator result of the block
  input  logic [63:0] count_word,
  input  logic [17:0] zero_sad,
  input  logic [17:0] candidate_sad,
  input  logic        candidate_still,

  // Thresholds
  input  logic [17:0] sad_margin,
  input  logic [8:0]  edge_min,
  input  logic [3:0]  dominance,

  output logic        done,
  output logic        steady,
  output logic        caption
);

  // ==========================================================================
  // Count decode
  // ==========================================================================

  // A bin count of 256 does not fit its byte. It only occurs when all 256
  // pixels of a block are edges of one bin, so block_stats stores it as 255
  // in that bin and 255 in the next one (mod 8). No real histogram has two
  // bins at 255, because a block never holds more than 256 edge pixels.
  logic [7:0] field [8];
  logic [7:0] full;
  logic [8:0] count [8];

  for (genvar bin = 0; bin < 8; bin++) begin : g_decode
    assign field[bin] = count_word[8 * bin +: 8];
  end

  for (genvar bin = 0; bin < 8; bin++) begin : g_full
    assign full[bin] = (&field[bin]) & (&field[(bin + 1) % 8]);
  end

  for (genvar bin = 0; bin < 8; bin++) begin : g_count
    always_comb begin
      if (full[bin]) begin
        count[bin] = 9'd256;
      end else if (full[(bin + 7) % 8]) begin
        count[bin] = 9'd0;
      end else begin
        count[bin] = {1'b0, field[bin]};
      end
    end
  end

  // ==========================================================================
  // Stage 1: bin pairs and SAD test
  // ==========================================================================

  logic        stage1_valid;
  logic [9:0]  pair_total [4];
  logic [8:0]  pair_peak [4];
  logic [3:0]  pair_odd;
  logic        still;
  logic [18:0] sad_limit;
  logic        stage1_clk;

  assign sad_limit = {1'b0, candidate_sad} + {1'b0, sad_margin};

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // Ties go to the lower bin, so that dominant is the lowest peak bin
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic odd_wins;

    assign odd_wins = count[2 * pair + 1] > count[2 * pair];

    always_ff @(posedge stage1_clk) begin
      pair_total[pair] <= {1'b0, count[2 * pair]} + {1'b0, count[2 * pair + 1]};
      pair_peak[pair]  <= odd_wins ? count[2 * pair + 1] : count[2 * pair];
      pair_odd[pair]   <= odd_wins;
    end
  end

  always_ff @(posedge stage1_clk) begin
    still <= candidate_still | ({1'b0, zero_sad} <= sad_limit);
  end

  // ==========================================================================
  // Stage 2: total, peak and dominant bin
  // ==========================================================================

  logic        stage2_valid;
  logic [11:0] total;
  logic [8:0]  peak;
  logic [2:0]  dominant;
  logic        still_2;
  logic        stage2_clk;

  logic [8:0]  low_peak;
  logic [2:0]  low_bin;
  logic [8:0]  high_peak;
  logic [2:0]  high_bin;
  logic        high_wins;

  assign low_peak  = (pair_peak[1] > pair_peak[0]) ? pair_peak[1] : pair_peak[0];
  assign low_bin   = (pair_peak[1] > pair_peak[0]) ? {2'd1, pair_odd[1]} : {2'd0, pair_odd[0]};
  assign high_peak = (pair_peak[3] > pair_peak[2]) ? pair_peak[3] : pair_peak[2];
  assign high_bin  = (pair_peak[3] > pair_peak[2]) ? {2'd3, pair_odd[3]} : {2'd2, pair_odd[2]};
  assign high_wins = high_peak > low_peak;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    total    <= {2'b00, pair_total[0]} + {2'b00, pair_total[1]} + {2'b00, pair_total[2]} + {2'b00, pair_total[3]};
    peak     <= high_wins ? high_peak : low_peak;
    dominant <= high_wins ? high_bin : low_bin;
    still_2  <= still;
  end

  // ==========================================================================
  // Stage 3: edged test
  // ==========================================================================

  logic        edged;
  logic [15:0] share;

  assign share = 16'(dominance) * 16'(total);
  assign edged = (total >= 12'(edge_min)) & ({4'd0, peak, 3'b000} >= share);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      stage1_valid <= start & ~cancel;
      stage2_valid <= stage1_valid & ~cancel;
      done         <= stage2_valid & ~cancel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steady  <= 1'b0;
      caption <= 1'b0;
    end else if (stage2_valid) begin
      steady  <= still_2 & edged;
      caption <= (dominant == 3'd0) | (dominant == 3'd3) | (dominant == 3'd4) | (dominant == 3'd7);
    end
  end

endmodule
