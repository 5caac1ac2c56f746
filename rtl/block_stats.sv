// ----------------------------------------------------------------------------
// block_stats.sv : zero-vector SAD and edge counts per block
// ----------------------------------------------------------------------------
module block_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame events
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic [9:0]  width_pairs,

  // Pixel pairs
  input  logic        px_valid,
  input  logic        px_flush,
  input  logic        px_first,
  input  logic [9:0]  px_col,
  input  logic [10:0] px_row,
  input  logic [19:0] px_cur,
  input  logic [19:0] px_prv,

  // Gradient pairs
  input  logic        gr_valid,
  input  logic        gr_last,
  input  logic [9:0]  gr_col,
  input  logic [10:0] gr_row,
  input  logic [1:0]  gr_edge,
  input  logic [2:0]  gr_bin0,
  input  logic [2:0]  gr_bin1,

  // Classifier read port
  input  logic        stats_request,
  input  logic [8:0]  stats_address,
  output logic        stats_grant,
  output logic [63:0] stats_data,

  // Progress in raster order of blocks
  output logic [12:0] sad_blocks_done,
  output logic [12:0] count_blocks_done,
  output logic [12:0] blocks_expired,
  output logic        stats_frame_done
);

  localparam logic [12:0] ALL_BLOCKS = 13'h1FFF;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic        accumulating;
  logic        kill;
  logic        take_pair;
  logic        take_gradient;
  logic        flush_seen;
  logic [10:0] last_row;

  // Work in flight is dropped at an abort, and at a frame start, where the
  // pair entering the first stage is already the new frame's.
  assign kill          = frame_start | frame_abort;
  assign take_pair     = px_valid & (frame_start | (accumulating & ~frame_abort));
  assign take_gradient = gr_valid & accumulating & ~kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else if (frame_start) begin
      accumulating <= 1'b1;
    end else if (frame_abort) begin
      accumulating <= 1'b0;
    end
  end

  // The first flush line stands for row H, which tells the count stream
  // which Sobel row is the frame's last.
  logic first_flush;
  logic last_row_clk;

  assign first_flush = take_pair & px_flush & ~flush_seen & ~frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else if (frame_start) begin
      flush_seen <= 1'b0;
    end else if (first_flush) begin
      flush_seen <= 1'b1;
    end
  end

  clock_gate u_gate_last_row (
    .clk         (clk),
    .enable      (first_flush),
    .test_enable (scan_en),
    .gated_clk   (last_row_clk)
  );

  always_ff @(posedge last_row_clk) begin
    last_row <= px_row - 11'd1;
  end

  // ==========================================================================
  // Macro slots
  // ==========================================================================

  // Slot 0 reads and slot 2 writes the SAD word, slot 4 reads and slot 6
  // writes the count word, and odd slots serve the classifier. Both streams
  // advance one block column per 8 clocks, so each meets its slot within a
  // column whatever its phase.
  logic [2:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // ==========================================================================
  // SAD stream
  // ==========================================================================

  // Pair differences
  logic        pair_valid;
  logic [9:0]  difference_even;
  logic [9:0]  difference_odd;
  logic        pair_column_start;
  logic        pair_column_end;
  logic [6:0]  pair_column;
  logic        pair_parity;
  logic        pair_init;
  logic        pair_final;
  logic        pair_flush;
  logic        pair_clk;

  logic [9:0]  cur_even;
  logic [9:0]  cur_odd;
  logic [9:0]  prv_even;
  logic [9:0]  prv_odd;

  assign cur_even = px_cur[9:0];
  assign cur_odd  = px_cur[19:10];
  assign prv_even = px_prv[9:0];
  assign prv_odd  = px_prv[19:10];

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (take_pair),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    difference_even   <= (cur_even >= prv_even) ? cur_even - prv_even : prv_even - cur_even;
    difference_odd    <= (cur_odd >= prv_odd) ? cur_odd - prv_odd : prv_odd - cur_odd;
    pair_column_start <= px_col[2:0] == 3'd0;
    pair_column_end   <= px_col[2:0] == 3'd7;
    pair_column       <= px_col[9:3];
    pair_parity       <= px_row[4];
    pair_init         <= px_row[3:0] == 4'd0;
    pair_final        <= px_row[3:0] == 4'd15;
    pair_flush        <= px_flush;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= take_pair;
    end
  end

  // Column sums
  logic        column_valid;
  logic        column_done;
  logic [13:0] column_sum;
  logic [13:0] column_total;
  logic        column_clk;

  assign column_valid = pair_valid & ~kill;
  assign column_done  = column_valid & pair_column_end;
  assign column_total = (pair_column_start ? 14'd0 : column_sum) + 14'(difference_even) + 14'(difference_odd);

  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sum <= column_total;
  end

  // Finished column, waiting for slot 0
  logic        sad_pending;
  logic [13:0] sad_partial;
  logic [6:0]  sad_partial_column;
  logic        sad_partial_parity;
  logic        sad_partial_init;
  logic        sad_partial_final;
  logic        sad_partial_flush;
  logic        sad_partial_clk;
  logic        sad_issue;

  assign sad_issue = (slot == 3'd0) & sad_pending;

  clock_gate u_gate_sad_partial (
    .clk         (clk),
    .enable      (column_done),
    .test_enable (scan_en),
    .gated_clk   (sad_partial_clk)
  );

  always_ff @(posedge sad_partial_clk) begin
    sad_partial        <= column_total;
    sad_partial_column <= pair_column;
    sad_partial_parity <= pair_parity;
    sad_partial_init   <= pair_init;
    sad_partial_final  <= pair_final;
    sad_partial_flush  <= pair_flush;
  end

  // Read-modify-write between slots 0 and 2
  logic        sad_op_valid;
  logic [13:0] sad_operand;
  logic [6:0]  sad_op_column;
  logic        sad_op_parity;
  logic        sad_op_init;
  logic        sad_op_final;
  logic        sad_op_flush;
  logic        sad_op_clk;
  logic        sad_commit;

  assign sad_commit = (slot == 3'd2) & sad_op_valid;

  clock_gate u_gate_sad_op (
    .clk         (clk),
    .enable      (sad_issue),
    .test_enable (scan_en),
    .gated_clk   (sad_op_clk)
  );

  always_ff @(posedge sad_op_clk) begin
    sad_operand   <= sad_partial;
    sad_op_column <= sad_partial_column;
    sad_op_parity <= sad_partial_parity;
    sad_op_init   <= sad_partial_init;
    sad_op_final  <= sad_partial_final;
    sad_op_flush  <= sad_partial_flush;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_pending  <= 1'b0;
      sad_op_valid <= 1'b0;
    end else if (kill) begin
      sad_pending  <= 1'b0;
      sad_op_valid <= 1'b0;
    end else begin
      if (column_done) begin
        sad_pending <= 1'b1;
      end else if (sad_issue) begin
        sad_pending <= 1'b0;
      end

      if (sad_issue) begin
        sad_op_valid <= 1'b1;
      end else if (sad_commit) begin
        sad_op_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Count stream
  // ==========================================================================

  // Bin counts of the current block column
  logic [4:0] count_sum [8];
  logic [4:0] count_total [8];
  logic       gradient_column_start;
  logic       gradient_column_end;
  logic       count_sum_clk;

  assign gradient_column_start = gr_col[2:0] == 3'd0;
  assign gradient_column_end   = gr_col[2:0] == 3'd7;

  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic even_hit;
    logic odd_hit;

    assign even_hit         = gr_edge[0] & (gr_bin0 == 3'(bin));
    assign odd_hit          = gr_edge[1] & (gr_bin1 == 3'(bin));
    assign count_total[bin] = (gradient_column_start ? 5'd0 : count_sum[bin]) + 5'(even_hit) + 5'(odd_hit);
  end

  clock_gate u_gate_count_sum (
    .clk         (clk),
    .enable      (take_gradient),
    .test_enable (scan_en),
    .gated_clk   (count_sum_clk)
  );

  always_ff @(posedge count_sum_clk) begin
    count_sum <= count_total;
  end

  // Finished column, waiting for slot 4
  logic        count_done_column;
  logic        count_pending;
  logic [4:0]  count_partial [8];
  logic [6:0]  count_partial_column;
  logic        count_partial_parity;
  logic        count_partial_init;
  logic        count_partial_final;
  logic        count_partial_last;
  logic [10:0] count_partial_row;
  logic        count_partial_clk;
  logic        count_issue;

  assign count_done_column = take_gradient & gradient_column_end;
  assign count_issue       = (slot == 3'd4) & count_pending;

  clock_gate u_gate_count_partial (
    .clk         (clk),
    .enable      (count_done_column),
    .test_enable (scan_en),
    .gated_clk   (count_partial_clk)
  );

  always_ff @(posedge count_partial_clk) begin
    count_partial        <= count_total;
    count_partial_column <= gr_col[9:3];
    count_partial_parity <= gr_row[4];
    count_partial_init   <= gr_row[3:0] == 4'd0;
    count_partial_final  <= gr_row[3:0] == 4'd15;
    count_partial_last   <= gr_last;
    count_partial_row    <= gr_row;
  end

  // Read-modify-write between slots 4 and 6
  logic        count_op_valid;
  logic [4:0]  count_operand [8];
  logic [6:0]  count_op_column;
  logic        count_op_parity;
  logic        count_op_init;
  logic        count_op_final;
  logic        count_op_last;
  logic [10:0] count_op_row;
  logic        count_op_clk;
  logic        count_commit;
  logic        count_op_last_row;

  assign count_commit      = (slot == 3'd6) & count_op_valid;
  assign count_op_last_row = flush_seen & (count_op_row == last_row);

  clock_gate u_gate_count_op (
    .clk         (clk),
    .enable      (count_issue),
    .test_enable (scan_en),
    .gated_clk   (count_op_clk)
  );

  always_ff @(posedge count_op_clk) begin
    count_operand   <= count_partial;
    count_op_column <= count_partial_column;
    count_op_parity <= count_partial_parity;
    count_op_init   <= count_partial_init;
    count_op_final  <= count_partial_final;
    count_op_last   <= count_partial_last;
    count_op_row    <= count_partial_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending  <= 1'b0;
      count_op_valid <= 1'b0;
    end else if (kill) begin
      count_pending  <= 1'b0;
      count_op_valid <= 1'b0;
    end else begin
      if (count_done_column) begin
        count_pending <= 1'b1;
      end else if (count_issue) begin
        count_pending <= 1'b0;
      end

      if (count_issue) begin
        count_op_valid <= 1'b1;
      end else if (count_commit) begin
        count_op_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Statistics macro
  // ==========================================================================

  logic        sad_read;
  logic        sad_write;
  logic        count_read;
  logic        count_write;
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] read_data;

  assign sad_read    = sad_issue & ~sad_partial_init & ~sad_partial_flush;
  assign sad_write   = sad_commit & ~sad_op_flush;
  assign count_read  = count_issue & ~count_partial_init;
  assign count_write = count_commit;
  assign stats_grant = slot[0] & stats_request;

  assign ram_enable = sad_read | sad_write | count_read | count_write | stats_grant;
  assign ram_write  = sad_write | count_write;

  always_comb begin
    case (slot)
      3'd0:    ram_address = {sad_partial_column, sad_partial_parity, 1'b0};
      3'd2:    ram_address = {sad_op_column, sad_op_parity, 1'b0};
      3'd4:    ram_address = {count_partial_column, count_partial_parity, 1'b1};
      3'd6:    ram_address = {count_op_column, count_op_parity, 1'b1};
      default: ram_address = stats_address;
    endcase
  end

  // SAD word: the first row of a block writes its column sum, later rows add
  logic [17:0] sad_stored;
  logic [18:0] sad_sum;

  assign sad_stored = sad_op_init ? 18'd0 : read_data[17:0];
  assign sad_sum    = {1'b0, sad_stored} + 19'(sad_operand);

  // Count word: one byte per bin, with 256 in bin b written as 255 in bins b
  // and b + 1 (mod 8), the pattern that classifier_judge decodes.
  logic [8:0]  bin_sum [8];
  logic [63:0] count_word;

  for (genvar bin = 0; bin < 8; bin++) begin : g_count_word
    logic [7:0] stored;

    assign stored       = count_op_init ? 8'd0 : read_data[8 * bin +: 8];
    assign bin_sum[bin] = {1'b0, stored} + 9'(count_operand[bin]);
    assign count_word[8 * bin +: 8] = bin_sum[bin][7:0] | {8{bin_sum[bin][8] | bin_sum[(bin + 7) % 8][8]}};
  end

  assign ram_write_data = slot[2] ? count_word : {46'd0, sad_sum[17:0]};

  sram_512x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .scan_en    (scan_en),
    .read_data  (ram_read_data)
  );

  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ram_enable & ~ram_write;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read_data;
  end

  assign stats_data = read_data;

  // ==========================================================================
  // Progress
  // ==========================================================================

  logic count_block_final;
  logic row_expires;

  assign count_block_final = count_op_final | count_op_last_row;
  assign row_expires       = take_pair & px_first & ~px_flush & (px_row[3:0] == 4'd0) & (px_row[10:5] != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_blocks_done   <= '0;
      count_blocks_done <= '0;
      blocks_expired    <= '0;
      stats_frame_done  <= 1'b0;
    end else if (frame_start) begin
      sad_blocks_done   <= '0;
      count_blocks_done <= '0;
      blocks_expired    <= '0;
      stats_frame_done  <= 1'b0;
    end else begin
      // A flush column closes every SAD, since rows are done in order
      if (sad_commit && sad_op_flush) begin
        sad_blocks_done <= ALL_BLOCKS;
      end else if (sad_commit && sad_op_final) begin
        sad_blocks_done <= sad_blocks_done + 13'd1;
      end

      if (count_commit && count_block_final) begin
        count_blocks_done <= count_blocks_done + 13'd1;
      end

      if (count_commit && count_op_last_row && count_op_last) begin
        stats_frame_done <= 1'b1;
      end

      // Row 16k + 32 starts block row k + 2 in the words of block row k
      if (row_expires) begin
        blocks_expired <= blocks_expired + 13'(width_pairs[9:3]);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(column_done && sad_pending && !sad_issue))
    else $error("block_stats: SAD column finished before slot 0 took the last one");

  assert property (@(posedge clk) disable iff (!rst_n) !(count_done_column && count_pending && !count_issue))
    else $error("block_stats: count column finished before slot 4 took the last one");

  assert property (@(posedge clk) disable iff (!rst_n) !(sad_write && sad_sum[18]))
    else $error("block_stats: SAD sum overflows 18 bits");

  assert property (@(posedge clk) disable iff (!rst_n) blocks_expired <= count_blocks_done)
    else $error("block_stats: block row expired before its counts were complete");

  assert property (@(posedge clk) disable iff (!rst_n) !(row_expires && width_pairs[2:0] != 3'd0))
    else $error("block_stats: width is not a whole number of blocks");

  for (genvar bin = 0; bin < 8; bin++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!rst_n) !(count_write && bin_sum[bin] > 9'd256))
      else $error("block_stats: bin count above 256");

    assert property (@(posedge clk) disable iff (!rst_n) !(count_write && bin_sum[bin][8] && !count_op_final))
      else $error("block_stats: bin count of 256 before the last row of a block");
  end

endmodule
