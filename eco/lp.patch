diff -ruN a/rtl/block_stats.sv b/rtl/block_stats.sv
--- a/rtl/block_stats.sv
+++ b/rtl/block_stats.sv
@@ -212,8 +212,10 @@
     .gated_clk   (sad_partial_clk)
   );
 
+  // The column sum moves on every pair, so the partial sum's input is held at
+  // zero except when a finished column is taken
   always_ff @(posedge sad_partial_clk) begin
-    sad_partial        <= column_total;
+    sad_partial        <= column_done ? column_total : '0;
     sad_partial_column <= pair_column;
     sad_partial_parity <= pair_parity;
     sad_partial_init   <= pair_init;
@@ -281,6 +283,7 @@
   logic [4:0] count_total [8];
   logic       gradient_column_start;
   logic       gradient_column_end;
+  logic       count_sum_enable;
   logic       count_sum_clk;
 
   assign gradient_column_start = gr_col[2:0] == 3'd0;
@@ -295,9 +298,13 @@
     assign count_total[bin] = (gradient_column_start ? 5'd0 : count_sum[bin]) + 5'(even_hit) + 5'(odd_hit);
   end
 
+  // A pair without an edge leaves the sums as they are, except at a column
+  // start, which clears them
+  assign count_sum_enable = take_gradient & (gradient_column_start | (|gr_edge));
+
   clock_gate u_gate_count_sum (
     .clk         (clk),
-    .enable      (take_gradient),
+    .enable      (count_sum_enable),
     .test_enable (scan_en),
     .gated_clk   (count_sum_clk)
   );
@@ -491,21 +498,36 @@
 
   logic count_block_final;
   logic row_expires;
+  logic sad_done_enable;
+  logic count_done_enable;
+  logic expired_enable;
+  logic sad_done_clk;
+  logic count_done_clk;
+  logic expired_clk;
 
   assign count_block_final = count_op_final | count_op_last_row;
   assign row_expires       = take_pair & px_first & ~px_flush & (px_row[3:0] == 4'd0) & (px_row[10:5] != 6'd0);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Each counter sees a clock only at a frame start or its own step. The
+  // gates also open during reset, which clears the counters even where a
+  // simulation starts with the reset already low.
+  assign sad_done_enable   = frame_start | (sad_commit & (sad_op_flush | sad_op_final)) | ~rst_n;
+  assign count_done_enable = frame_start | (count_commit & count_block_final) | ~rst_n;
+  assign expired_enable    = frame_start | row_expires | ~rst_n;
+
+  // SAD blocks done
+  clock_gate u_gate_sad_done (
+    .clk         (clk),
+    .enable      (sad_done_enable),
+    .test_enable (scan_en),
+    .gated_clk   (sad_done_clk)
+  );
+
+  always_ff @(posedge sad_done_clk or negedge rst_n) begin
     if (!rst_n) begin
-      sad_blocks_done   <= '0;
-      count_blocks_done <= '0;
-      blocks_expired    <= '0;
-      stats_frame_done  <= 1'b0;
+      sad_blocks_done <= '0;
     end else if (frame_start) begin
-      sad_blocks_done   <= '0;
-      count_blocks_done <= '0;
-      blocks_expired    <= '0;
-      stats_frame_done  <= 1'b0;
+      sad_blocks_done <= '0;
     end else begin
       // A flush column closes every SAD, since rows are done in order
       if (sad_commit && sad_op_flush) begin
@@ -513,7 +535,25 @@
       end else if (sad_commit && sad_op_final) begin
         sad_blocks_done <= sad_blocks_done + 13'd1;
       end
+    end
+  end
+
+  // Count blocks done and the frame's end
+  clock_gate u_gate_count_done (
+    .clk         (clk),
+    .enable      (count_done_enable),
+    .test_enable (scan_en),
+    .gated_clk   (count_done_clk)
+  );
 
+  always_ff @(posedge count_done_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_blocks_done <= '0;
+      stats_frame_done  <= 1'b0;
+    end else if (frame_start) begin
+      count_blocks_done <= '0;
+      stats_frame_done  <= 1'b0;
+    end else begin
       if (count_commit && count_block_final) begin
         count_blocks_done <= count_blocks_done + 13'd1;
       end
@@ -521,7 +561,23 @@
       if (count_commit && count_op_last_row && count_op_last) begin
         stats_frame_done <= 1'b1;
       end
+    end
+  end
 
+  // Expired block rows
+  clock_gate u_gate_expired (
+    .clk         (clk),
+    .enable      (expired_enable),
+    .test_enable (scan_en),
+    .gated_clk   (expired_clk)
+  );
+
+  always_ff @(posedge expired_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blocks_expired <= '0;
+    end else if (frame_start) begin
+      blocks_expired <= '0;
+    end else begin
       // Row 16k + 32 starts block row k + 2 in the words of block row k
       if (row_expires) begin
         blocks_expired <= blocks_expired + 13'(width_pairs[9:3]);
@@ -556,4 +612,24 @@
       else $error("block_stats: bin count of 256 before the last row of a block");
   end
 
+  // Gated registers hold their value wherever their gate is shut
+  // verilator lint_off SYNCASYNCNET
+  for (genvar bin = 0; bin < 8; bin++) begin : g_count_sum_check
+    assert property (@(posedge clk) disable iff (!rst_n)
+                     count_sum_enable || !take_gradient || (count_total[bin] == count_sum[bin]))
+      else $error("block_stats: bin sum would change behind its shut clock gate");
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   sad_done_enable || !(frame_start || (sad_commit && (sad_op_flush || sad_op_final))))
+    else $error("block_stats: SAD blocks done would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   count_done_enable || !(frame_start || (count_commit && count_block_final)))
+    else $error("block_stats: count blocks done would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) expired_enable || !(frame_start || row_expires))
+    else $error("block_stats: expired blocks would change behind their shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/boundary_filter.sv b/rtl/boundary_filter.sv
--- a/rtl/boundary_filter.sv
+++ b/rtl/boundary_filter.sv
@@ -83,6 +83,28 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line_started <= 1'b0;
+    end else begin
+      line_started <= line_start;
+    end
+  end
+
+  // The roles change only at a line start. The gate also opens during reset,
+  // which clears them even where a simulation starts with the reset already
+  // low.
+  logic line_enable;
+  logic line_clk;
+
+  assign line_enable = line_start | ~rst_n;
+
+  clock_gate u_gate_line (
+    .clk         (clk),
+    .enable      (line_enable),
+    .test_enable (scan_en),
+    .gated_clk   (line_clk)
+  );
+
+  always_ff @(posedge line_clk or negedge rst_n) begin
+    if (!rst_n) begin
       line_mask    <= 1'b0;
       line_top     <= 1'b0;
       line_decide  <= 1'b0;
@@ -94,7 +116,6 @@
       line_block   <= '0;
       line_slot    <= '0;
     end else begin
-      line_started <= line_start;
       if (line_start) begin
         line_mask    <= (px_row >= 11'd4);
         line_top     <= (px_row == 11'd4);
@@ -330,6 +351,9 @@
   assert property (@(posedge clk) disable iff (!rst_n)
                    !(px_valid && (px_row != '0)) || (head_col == px_col + 10'd2))
     else $error("stored rows out of step with the incoming pair");
+
+  assert property (@(posedge clk) disable iff (!rst_n) line_enable || !line_start)
+    else $error("line roles would change behind their shut clock gate");
   // verilator lint_on SYNCASYNCNET
 
 endmodule
diff -ruN a/rtl/boundary_filter_classes.sv b/rtl/boundary_filter_classes.sv
--- a/rtl/boundary_filter_classes.sv
+++ b/rtl/boundary_filter_classes.sv
@@ -47,19 +47,58 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      busy          <= 1'b0;
-      second        <= 1'b0;
-      row           <= '0;
-      slot          <= '0;
-      word          <= '0;
-      fetch_enable  <= 1'b0;
+      fetch_enable <= 1'b0;
+    end else begin
+      fetch_enable <= busy & ~frame_abort;
+    end
+  end
+
+  // The port's bank and address follow the request a clock later. Their
+  // clock runs only when that changes them, and the sequencer's below only
+  // during a fetch. Both gates also open during reset, which clears the
+  // registers even where a simulation starts with the reset already low.
+  logic       port_enable;
+  logic       request_enable;
+  logic       port_clk;
+  logic       request_clk;
+  logic [8:0] port_address;
+
+  assign port_address   = row_base + 9'(word);
+  assign port_enable    = ({row[0], port_address} != {fetch_bank, fetch_address}) | ~rst_n;
+  assign request_enable = fetch_begin | busy | ~rst_n;
+
+  clock_gate u_gate_port (
+    .clk         (clk),
+    .enable      (port_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge rst_n) begin
+    if (!rst_n) begin
       fetch_bank    <= 1'b0;
       fetch_address <= '0;
     end else begin
-      fetch_enable  <= busy & ~frame_abort;
       fetch_bank    <= row[0];
-      fetch_address <= row_base + 9'(word);
+      fetch_address <= port_address;
+    end
+  end
 
+  clock_gate u_gate_request (
+    .clk         (clk),
+    .enable      (request_enable),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy   <= 1'b0;
+      second <= 1'b0;
+      row    <= '0;
+      slot   <= '0;
+      word   <= '0;
+    end else begin
       if (frame_abort) begin
         busy <= 1'b0;
       end else if (fetch_begin) begin
@@ -218,7 +257,20 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The column moves once a segment. The gate also opens during reset.
+  logic column_enable;
+  logic column_clk;
+
+  assign column_enable = line_start | advance | ~rst_n;
+
+  clock_gate u_gate_column (
+    .clk         (clk),
+    .enable      (column_enable),
+    .test_enable (scan_en),
+    .gated_clk   (column_clk)
+  );
+
+  always_ff @(posedge column_clk or negedge rst_n) begin
     if (!rst_n) begin
       column <= '0;
     end else if (line_start) begin
@@ -243,4 +295,21 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+  // Gated registers hold their value wherever their gate is shut
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   port_enable || ({row[0], port_address} == {fetch_bank, fetch_address}))
+    else $error("boundary_filter_classes: fetch address would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) request_enable || !(fetch_begin || busy))
+    else $error("boundary_filter_classes: fetch request would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) column_enable || !(line_start || advance))
+    else $error("boundary_filter_classes: column would change behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/boundary_filter_horizontal.sv b/rtl/boundary_filter_horizontal.sv
--- a/rtl/boundary_filter_horizontal.sv
+++ b/rtl/boundary_filter_horizontal.sv
@@ -107,6 +107,7 @@
   // Preference order 0, -1, +1, -2
   // --------------------------------------------------------------------------
 
+  logic       pair_load;
   logic       pair_clk;
   logic       best_clk;
   logic       pair_valid;
@@ -126,24 +127,28 @@
     end
   end
 
+  assign pair_load = segment_end & decide;
+
   clock_gate u_gate_pair (
     .clk         (clk),
-    .enable      (segment_end & decide),
+    .enable      (pair_load),
     .test_enable (scan_en),
     .gated_clk   (pair_clk)
   );
 
+  // Both candidates are held at zero between loads so that the moving sums do
+  // not toggle the D pins
   always_ff @(posedge pair_clk) begin
-    pair_first  <= prefer('{strength: segment_sum[2], offset: 3'sd0},
-                          '{strength: segment_sum[1], offset: -3'sd1});
-    pair_second <= second_next;
+    pair_first  <= pair_load ? prefer('{strength: segment_sum[2], offset: 3'sd0},
+                                      '{strength: segment_sum[1], offset: -3'sd1}) : '0;
+    pair_second <= pair_load ? second_next : '0;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pair_valid <= 1'b0;
     end else begin
-      pair_valid <= segment_end & decide;
+      pair_valid <= pair_load;
     end
   end
 
@@ -168,6 +173,7 @@
 
   generate
     if (NUM_OFFSETS == 5) begin : gen_plus_two
+      logic        near_load;
       logic        near_clk;
       logic        total_clk;
       logic        near_valid;
@@ -181,16 +187,19 @@
         best_strength <= pair_best.strength;
       end
 
+      assign near_load = win_valid & decide;
+
       clock_gate u_gate_near (
         .clk         (clk),
-        .enable      (win_valid & decide),
+        .enable      (near_load),
         .test_enable (scan_en),
         .gated_clk   (near_clk)
       );
 
+      // The distances are held at zero between loads, as for the candidates
       always_ff @(posedge near_clk) begin
-        near_even  <= distance(win_up1[9:0], win_in[9:0]);
-        near_odd   <= distance(win_up1[19:10], win_in[19:10]);
+        near_even  <= near_load ? distance(win_up1[9:0], win_in[9:0]) : '0;
+        near_odd   <= near_load ? distance(win_up1[19:10], win_in[19:10]) : '0;
         near_phase <= win_phase;
       end
 
@@ -198,7 +207,7 @@
         if (!rst_n) begin
           near_valid <= 1'b0;
         end else begin
-          near_valid <= win_valid & decide;
+          near_valid <= near_load;
         end
       end
 
diff -ruN a/rtl/boundary_filter_vertical.sv b/rtl/boundary_filter_vertical.sv
--- a/rtl/boundary_filter_vertical.sv
+++ b/rtl/boundary_filter_vertical.sv
@@ -55,23 +55,27 @@
                    out_row[2][19:10], out_row[2][9:0],
                    out_row[3][19:10]};
 
+  logic       edge_load;
   logic       edge_clk;
   logic       edge_valid;
   logic [9:0] strength [5];
 
+  assign edge_load = segment_end & enable;
+
   clock_gate u_gate_edge (
     .clk         (clk),
-    .enable      (segment_end & enable),
+    .enable      (edge_load),
     .test_enable (scan_en),
     .gated_clk   (edge_clk)
   );
 
-  // Index 0 to 4 holds offsets -2 to +2
+  // Index 0 to 4 holds offsets -2 to +2. The distances are held at zero
+  // between loads so that the moving samples do not toggle the D pins.
   generate
     for (genvar index = 0; index < 5; index++) begin : gen_offset
       if ((NUM_OFFSETS >= 4 || index > 0) && (NUM_OFFSETS == 5 || index < 4)) begin : gen_strength
         always_ff @(posedge edge_clk) begin
-          strength[index] <= distance(sample[index + 1], sample[index]);
+          strength[index] <= edge_load ? distance(sample[index + 1], sample[index]) : '0;
         end
       end else begin : gen_no_strength
         assign strength[index] = '0;
@@ -83,7 +87,7 @@
     if (!rst_n) begin
       edge_valid <= 1'b0;
     end else begin
-      edge_valid <= segment_end & enable;
+      edge_valid <= edge_load;
     end
   end
 
diff -ruN a/rtl/cfg_counters.sv b/rtl/cfg_counters.sv
--- a/rtl/cfg_counters.sv
+++ b/rtl/cfg_counters.sv
@@ -40,6 +40,18 @@
   logic [31:0] late_results;
   logic [31:0] dropped_results;
   logic [31:0] classified;
+  logic        frames_enable;
+  logic        malformed_enable;
+  logic        short_blanking_enable;
+  logic        late_results_enable;
+  logic        dropped_results_enable;
+  logic        classified_enable;
+  logic        frames_clk;
+  logic        malformed_clk;
+  logic        short_blanking_clk;
+  logic        late_results_clk;
+  logic        dropped_results_clk;
+  logic        classified_clk;
   logic        frame_clk;
   logic [9:0]  last_width_pairs;
   logic [10:0] last_height;
@@ -97,30 +109,123 @@
   // Event counters
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Each counter sees a clock only with its event. The gates also open during
+  // reset, as the gate of the last good frame's geometry does.
+
+  // FRAMES
+  assign frames_enable = frame_done | ~rst_n;
+
+  clock_gate u_gate_frames (
+    .clk         (clk),
+    .enable      (frames_enable),
+    .test_enable (scan_en),
+    .gated_clk   (frames_clk)
+  );
+
+  always_ff @(posedge frames_clk or negedge rst_n) begin
     if (!rst_n) begin
-      frames          <= '0;
-      malformed       <= '0;
-      short_blanking  <= '0;
-      late_results    <= '0;
-      dropped_results <= '0;
-      classified      <= '0;
+      frames <= '0;
     end else begin
       if (frame_done) begin
         frames <= frames + 1'b1;
       end
+    end
+  end
+
+  // MALFORMED
+  assign malformed_enable = malformed_event | ~rst_n;
+
+  clock_gate u_gate_malformed (
+    .clk         (clk),
+    .enable      (malformed_enable),
+    .test_enable (scan_en),
+    .gated_clk   (malformed_clk)
+  );
+
+  always_ff @(posedge malformed_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      malformed <= '0;
+    end else begin
       if (malformed_event) begin
         malformed <= malformed + 1'b1;
       end
+    end
+  end
+
+  // SHORT_BLANKING
+  assign short_blanking_enable = short_blanking_event | ~rst_n;
+
+  clock_gate u_gate_short_blanking (
+    .clk         (clk),
+    .enable      (short_blanking_enable),
+    .test_enable (scan_en),
+    .gated_clk   (short_blanking_clk)
+  );
+
+  always_ff @(posedge short_blanking_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_blanking <= '0;
+    end else begin
       if (short_blanking_event) begin
         short_blanking <= short_blanking + 1'b1;
       end
+    end
+  end
+
+  // LATE_RESULTS
+  assign late_results_enable = late_result_event | ~rst_n;
+
+  clock_gate u_gate_late_results (
+    .clk         (clk),
+    .enable      (late_results_enable),
+    .test_enable (scan_en),
+    .gated_clk   (late_results_clk)
+  );
+
+  always_ff @(posedge late_results_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_results <= '0;
+    end else begin
       if (late_result_event) begin
         late_results <= late_results + 1'b1;
       end
+    end
+  end
+
+  // DROPPED_RESULTS
+  assign dropped_results_enable = dropped_result_event | ~rst_n;
+
+  clock_gate u_gate_dropped_results (
+    .clk         (clk),
+    .enable      (dropped_results_enable),
+    .test_enable (scan_en),
+    .gated_clk   (dropped_results_clk)
+  );
+
+  always_ff @(posedge dropped_results_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_results <= '0;
+    end else begin
       if (dropped_result_event) begin
         dropped_results <= dropped_results + 1'b1;
       end
+    end
+  end
+
+  // CLASSIFIED
+  assign classified_enable = classified_event | ~rst_n;
+
+  clock_gate u_gate_classified (
+    .clk         (clk),
+    .enable      (classified_enable),
+    .test_enable (scan_en),
+    .gated_clk   (classified_clk)
+  );
+
+  always_ff @(posedge classified_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      classified <= '0;
+    end else begin
       if (classified_event) begin
         classified <= classified + 1'b1;
       end
@@ -188,4 +293,29 @@
   assign snapshot.dropped_results = held_dropped_results;
   assign snapshot.classified      = held_classified;
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+  // An increment always changes a count, so no event may meet a shut gate
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n) frames_enable || !frame_done)
+    else $error("cfg_counters: FRAMES would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) malformed_enable || !malformed_event)
+    else $error("cfg_counters: MALFORMED would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) short_blanking_enable || !short_blanking_event)
+    else $error("cfg_counters: SHORT_BLANKING would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) late_results_enable || !late_result_event)
+    else $error("cfg_counters: LATE_RESULTS would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) dropped_results_enable || !dropped_result_event)
+    else $error("cfg_counters: DROPPED_RESULTS would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) classified_enable || !classified_event)
+    else $error("cfg_counters: CLASSIFIED would change behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/classifier.sv b/rtl/classifier.sv
--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -163,23 +163,46 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      mode         <= MODE_IDLE;
-      first_taken  <= 1'b0;
-      block_index  <= '0;
-      block_column <= '0;
-      block_row    <= '0;
+      mode        <= MODE_IDLE;
+      first_taken <= 1'b0;
     end else if (frame_start) begin
       mode        <= MODE_WAITING;
       first_taken <= 1'b0;
     end else begin
       if (take_open) begin
-        mode         <= MODE_ACTIVE;
-        first_taken  <= 1'b1;
+        mode        <= MODE_ACTIVE;
+        first_taken <= 1'b1;
+      end else if (pop) begin
+        first_taken <= 1'b0;
+      end
+    end
+  end
+
+  // Block position, clocked only when a result opens a frame or moves on.
+  // The gate also opens during reset, which clears the position even where a
+  // simulation starts with the reset already low.
+  logic block_enable;
+  logic block_clk;
+
+  assign block_enable = take_open | advance | ~rst_n;
+
+  clock_gate u_gate_block (
+    .clk         (clk),
+    .enable      (block_enable),
+    .test_enable (scan_en),
+    .gated_clk   (block_clk)
+  );
+
+  always_ff @(posedge block_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_index  <= '0;
+      block_column <= '0;
+      block_row    <= '0;
+    end else if (!frame_start) begin
+      if (take_open) begin
         block_index  <= '0;
         block_column <= '0;
         block_row    <= '0;
-      end else if (pop) begin
-        first_taken <= 1'b0;
       end
 
       if (advance) begin
@@ -428,4 +451,9 @@
   assert property (@(posedge clk) disable iff (!rst_n) !(judge_done && step != STEP_JUDGE))
     else $error("classifier: judge result without a block waiting for it");
 
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n) block_enable || frame_start || !(take_open || advance))
+    else $error("classifier: block position would change behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/classifier_skid.sv b/rtl/classifier_skid.sv
--- a/rtl/classifier_skid.sv
+++ b/rtl/classifier_skid.sv
@@ -88,12 +88,19 @@
   // Entries
   // ==========================================================================
 
-  logic head_load;
-  logic head_clk;
-  logic tail_clk;
+  logic        head_load;
+  logic        head_clk;
+  logic        tail_clk;
+  logic [35:0] head_next;
+  logic [35:0] tail_next;
 
   assign head_load = head_from_input | head_from_tail;
 
+  // The entries' inputs stay at zero while their gates are shut, so that the
+  // result bus, which moves without in_valid, does not toggle their D pins.
+  assign head_next = head_load ? (head_from_tail ? tail_data : in_data) : '0;
+  assign tail_next = tail_from_input ? in_data : '0;
+
   clock_gate u_gate_head (
     .clk         (clk),
     .enable      (head_load),
@@ -109,11 +116,11 @@
   );
 
   always_ff @(posedge head_clk) begin
-    head_data <= head_from_tail ? tail_data : in_data;
+    head_data <= head_next;
   end
 
   always_ff @(posedge tail_clk) begin
-    tail_data <= in_data;
+    tail_data <= tail_next;
   end
 
   // ==========================================================================
diff -ruN a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -59,6 +59,8 @@
   // Write path
   // --------------------------------------------------------------------------
 
+  logic        hold0_load;
+  logic        hold1_load;
   logic        hold0_clk;
   logic        hold1_clk;
   logic [19:0] hold0;
@@ -68,26 +70,31 @@
   logic [8:0]  write_address;
   logic [2:0]  write_macro;
 
+  assign hold0_load = px_valid & (phase == 2'd0);
+  assign hold1_load = px_valid & (phase == 2'd1);
+
   clock_gate u_gate_hold0 (
     .clk         (clk),
-    .enable      (px_valid & (phase == 2'd0)),
+    .enable      (hold0_load),
     .test_enable (scan_en),
     .gated_clk   (hold0_clk)
   );
 
   clock_gate u_gate_hold1 (
     .clk         (clk),
-    .enable      (px_valid & (phase == 2'd1)),
+    .enable      (hold1_load),
     .test_enable (scan_en),
     .gated_clk   (hold1_clk)
   );
 
+  // Each hold takes the pair only in its own phase and sees zero otherwise,
+  // so that the pixel bus does not toggle its D pins between loads
   always_ff @(posedge hold0_clk) begin
-    hold0 <= px_cur;
+    hold0 <= hold0_load ? px_cur : '0;
   end
 
   always_ff @(posedge hold1_clk) begin
-    hold1 <= px_cur;
+    hold1 <= hold1_load ? px_cur : '0;
   end
 
   // A word is written with its third pair, or with the last pair of the line
diff -ruN a/rtl/pixel_in.sv b/rtl/pixel_in.sv
--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -205,10 +205,8 @@
       px_first          <= 1'b0;
       px_last           <= 1'b0;
       px_col            <= '0;
-      px_row            <= '0;
       since             <= '0;
       period_end        <= 1'b0;
-      blank             <= '0;
       period            <= '0;
       flush_on          <= 1'b0;
       lone_abort        <= 1'b0;
@@ -230,12 +228,6 @@
         px_col <= col_next;
       end
 
-      if (start_frame) begin
-        px_row <= '0;
-      end else if (take_first || flush_first) begin
-        px_row <= px_row + 11'd1;
-      end
-
       if ((start_frame && !lone_pair) || take_first) begin
         state <= LINE;
       end else if (take_pair && pix_eol) begin
@@ -253,12 +245,6 @@
       end
       period_end <= !since_reset && period_due;
 
-      if (take_pair && pix_eol) begin
-        blank <= '0;
-      end else if (!blank_ok) begin
-        blank <= blank + 5'd1;
-      end
-
       if (end_frame) begin
         period <= 3'd1;
       end else if ((state == FLUSH) && period_end && (period < 3'd5)) begin
@@ -284,6 +270,51 @@
     end
   end
 
+  // Row and blanking counters, clocked only when they move. The gates also
+  // open during reset, which clears the counters even where a simulation
+  // starts with the reset already low.
+  logic row_enable;
+  logic blank_enable;
+  logic row_clk;
+  logic blank_clk;
+
+  assign row_enable   = start_frame | take_first | flush_first | ~rst_n;
+  assign blank_enable = (take_pair & pix_eol) | ~blank_ok | ~rst_n;
+
+  clock_gate u_gate_row (
+    .clk         (clk),
+    .enable      (row_enable),
+    .test_enable (scan_en),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      px_row <= '0;
+    end else if (start_frame) begin
+      px_row <= '0;
+    end else if (take_first || flush_first) begin
+      px_row <= px_row + 11'd1;
+    end
+  end
+
+  clock_gate u_gate_blank (
+    .clk         (clk),
+    .enable      (blank_enable),
+    .test_enable (scan_en),
+    .gated_clk   (blank_clk)
+  );
+
+  always_ff @(posedge blank_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank <= '0;
+    end else if (take_pair && pix_eol) begin
+      blank <= '0;
+    end else if (!blank_ok) begin
+      blank <= blank + 5'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Geometry
   // --------------------------------------------------------------------------
@@ -342,4 +373,17 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+  // Gated counters hold their value wherever their gate is shut
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n) row_enable || !(start_frame || take_first || flush_first))
+    else $error("pixel_in: row would change behind its shut clock gate");
+
+  assert property (@(posedge clk) disable iff (!rst_n) blank_enable || !((take_pair && pix_eol) || !blank_ok))
+    else $error("pixel_in: blanking count would change behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/state_store.sv b/rtl/state_store.sv
--- a/rtl/state_store.sv
+++ b/rtl/state_store.sv
@@ -38,7 +38,22 @@
   // together and stay on one address counter.
   assign sweep_step = ~sweep_done & ~fetch_enable;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The sweep runs once after reset, so its counter is clocked only while it
+  // steps. The gate also opens during reset, which clears the counter even
+  // where a simulation starts with the reset already low.
+  logic sweep_enable;
+  logic sweep_clk;
+
+  assign sweep_enable = sweep_step | ~rst_n;
+
+  clock_gate u_gate_sweep (
+    .clk         (clk),
+    .enable      (sweep_enable),
+    .test_enable (scan_en),
+    .gated_clk   (sweep_clk)
+  );
+
+  always_ff @(posedge sweep_clk or negedge rst_n) begin
     if (!rst_n) begin
       sweep_address <= '0;
       sweep_done    <= 1'b0;
@@ -165,4 +180,13 @@
   assign fetch_data = fetch_bank_delay[1] ? capture_1 : capture_0;
   assign state_data = state_bank_delay[1] ? capture_1 : capture_0;
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n) sweep_enable || !sweep_step)
+    else $error("state_store: sweep would move behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff -ruN a/rtl/window.sv b/rtl/window.sv
--- a/rtl/window.sv
+++ b/rtl/window.sv
@@ -63,6 +63,25 @@
   always_ff @(posedge incoming_clk) begin
     win_in  <= px_flush ? row_1[2] : px_cur;
     win_col <= px_col;
+  end
+
+  // The row changes once a line, so its register has a gate of its own that
+  // opens for a pair whose row differs. A line's first pair opens it too,
+  // since the register has no reset and its first load must not hang on a
+  // comparison with an unknown value.
+  logic row_enable;
+  logic row_clk;
+
+  assign row_enable = px_valid & (px_first | (px_row != win_row));
+
+  clock_gate u_gate_row (
+    .clk         (clk),
+    .enable      (row_enable),
+    .test_enable (scan_en),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
     win_row <= px_row;
   end
 
@@ -132,4 +151,13 @@
   assign win_up1      = row_1[3];
   assign win_up2      = row_2[3];
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n) row_enable || !px_valid || (px_row == win_row))
+    else $error("window: row would change behind its shut clock gate");
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
