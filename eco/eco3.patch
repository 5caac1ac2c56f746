diff -ruN a/model/logo_model.sv b/model/logo_model.sv
--- a/model/logo_model.sv
+++ b/model/logo_model.sv
@@ -557,14 +557,22 @@
         else count_done = blanking == NEVER ? NEVER : blanking + pairs - 1;
         row_complete[k] = sad_done > count_done ? sad_done : count_done;
         row_expire[k]   = (BLOCK * k + 2 * BLOCK <= height - 1) ? lines[BLOCK * k + 2 * BLOCK].start : NEVER;
-        if (near_detection(row_complete[k]) || near_detection(row_expire[k]))
+        if (in_detection(row_complete[k]) || near_detection(row_expire[k]))
           ambiguity = $sformatf("block row %0d completes or expires next to the condition at %0d", k, detect_first);
         if (row_complete[k] >= detect_first) row_complete[k] = NEVER;
         if (row_expire[k] >= detect_first) row_expire[k] = NEVER;
       end
     endfunction
 
-    // A completion or expiry this close to the condition has no defined outcome
+    // Statistics of the pairs before the condition complete and those of the
+    // pairs from it on never do, so only a completion inside the window in
+    // which the condition shows is open
+    function bit in_detection(longint t);
+      if (detect_first == NEVER || t == NEVER) return 0;
+      return t >= detect_first && t <= detect_last;
+    endfunction
+
+    // An expiry this close to the condition has no defined outcome
     function bit near_detection(longint t);
       if (detect_first == NEVER || t == NEVER) return 0;
       return t > detect_first - margin && t < detect_last + margin;
@@ -608,6 +616,7 @@
     bit              classified_exact [];
     longint          last_close;
     longint          last_processed;
+    longint          last_inexact;
     longint          busy_until;
     pending_result_t pending [$];
     string           ambiguity [$];
@@ -656,6 +665,7 @@
       stats            = null;
       last_close       = LONG_AGO;
       last_processed   = LONG_AGO;
+      last_inexact     = LONG_AGO;
       busy_until       = now;
       pending.delete();
       foreach (complete_at[k]) begin
@@ -677,8 +687,11 @@
         counter_event(now);
         note($sformatf("%0d: offered result %0d held at the close, late", now, index));
       end
-      if (last_processed > now - margin && busy_until > now)
-        note_ambiguity($sformatf("result handled at %0d, close at %0d", last_processed, now));
+      // A result taken up before the close is judged in the previous frame's
+      // state, classification and state write included. Only one whose
+      // take-up waited on the core's own delays may fall either side.
+      if (last_inexact > now - margin && busy_until > now)
+        note_ambiguity($sformatf("result handled at %0d, close at %0d", last_inexact, now));
 
       // Every result transferred and not yet judged is held by the block
       while (pending.size() > 0) begin
@@ -836,6 +849,7 @@
         end
         counter_event(now);
         last_processed = now;
+        if (!exact) last_inexact = now;
         void'(pending.pop_front());
       end
     endfunction
diff -ruN a/rtl/block_stats.sv b/rtl/block_stats.sv
--- a/rtl/block_stats.sv
+++ b/rtl/block_stats.sv
@@ -49,17 +49,16 @@
   // ==========================================================================
 
   logic        accumulating;
-  logic        kill;
   logic        take_pair;
   logic        take_gradient;
   logic        flush_seen;
   logic [10:0] last_row;
 
-  // Work in flight is dropped at an abort, and at a frame start, where the
-  // pair entering the first stage is already the new frame's.
-  assign kill          = frame_start | frame_abort;
+  // Work in flight is dropped at a frame start, where the pair entering the
+  // first stage is already the new frame's. An abort only stops the intake,
+  // so the statistics of pairs taken before it still reach the macro.
   assign take_pair     = px_valid & (frame_start | (accumulating & ~frame_abort));
-  assign take_gradient = gr_valid & accumulating & ~kill;
+  assign take_gradient = gr_valid & ~frame_start;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -178,7 +177,7 @@
   logic [13:0] column_total;
   logic        column_clk;
 
-  assign column_valid = pair_valid & ~kill;
+  assign column_valid = pair_valid & ~frame_start;
   assign column_done  = column_valid & pair_column_end;
   assign column_total = (pair_column_start ? 14'd0 : column_sum) + 14'(difference_even) + 14'(difference_odd);
 
@@ -255,7 +254,7 @@
     if (!rst_n) begin
       sad_pending  <= 1'b0;
       sad_op_valid <= 1'b0;
-    end else if (kill) begin
+    end else if (frame_start) begin
       sad_pending  <= 1'b0;
       sad_op_valid <= 1'b0;
     end else begin
@@ -377,7 +376,7 @@
     if (!rst_n) begin
       count_pending  <= 1'b0;
       count_op_valid <= 1'b0;
-    end else if (kill) begin
+    end else if (frame_start) begin
       count_pending  <= 1'b0;
       count_op_valid <= 1'b0;
     end else begin
diff -ruN a/rtl/classifier.sv b/rtl/classifier.sv
--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -36,6 +36,9 @@
   input  logic                 state_grant,
   input  logic [63:0]          state_data,
 
+  // Filter fetch, for the checks
+  input  logic                 fetch_enable,
+
   // Counter events
   output logic                 ev_late_result,
   output logic                 ev_dropped_result,
@@ -93,6 +96,7 @@
     .in_data    (me_result),
     .in_ready   (me_ready),
     .close      (frame_start),
+    .head_taken (step != STEP_DECIDE),
     .pop        (pop),
     .head_valid (head_valid),
     .head_stale (head_stale),
@@ -203,8 +207,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step <= STEP_DECIDE;
-    end else if (frame_start) begin
-      step <= STEP_DECIDE;
     end else begin
       case (step)
         STEP_DECIDE: begin
@@ -251,6 +253,38 @@
   end
 
   // ==========================================================================
+  // Thresholds
+  // ==========================================================================
+
+  // Copied while a result is decided, so that a block still in flight after
+  // a frame close is judged with the thresholds of its own frame.
+  logic [17:0] sad_margin;
+  logic [8:0]  edge_min;
+  logic [3:0]  dominance;
+  logic [5:0]  conf_inc;
+  logic [5:0]  conf_dec;
+  logic [5:0]  cand_level;
+  logic [5:0]  overlay_level;
+  logic        thresholds_clk;
+
+  clock_gate u_gate_thresholds (
+    .clk         (clk),
+    .enable      (deciding),
+    .test_enable (scan_en),
+    .gated_clk   (thresholds_clk)
+  );
+
+  always_ff @(posedge thresholds_clk) begin
+    sad_margin    <= applied_config.sad_margin;
+    edge_min      <= applied_config.edge_min;
+    dominance     <= applied_config.dominance;
+    conf_inc      <= applied_config.conf_inc;
+    conf_dec      <= applied_config.conf_dec;
+    cand_level    <= applied_config.cand_level;
+    overlay_level <= applied_config.overlay_level;
+  end
+
+  // ==========================================================================
   // Statistics fetch
   // ==========================================================================
 
@@ -259,7 +293,7 @@
   logic [1:0] fetch_pending;
   logic [1:0] fetch_is_count;
 
-  assign stats_request = ((step == STEP_FETCH_SAD) | (step == STEP_FETCH_COUNT)) & ~frame_start;
+  assign stats_request = (step == STEP_FETCH_SAD) | (step == STEP_FETCH_COUNT);
   assign stats_address = {block_column, block_row[0], step == STEP_FETCH_COUNT};
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -267,7 +301,7 @@
       fetch_pending  <= '0;
       fetch_is_count <= '0;
     end else begin
-      fetch_pending  <= {fetch_pending[0] & ~frame_start, stats_request & stats_grant};
+      fetch_pending  <= {fetch_pending[0], stats_request & stats_grant};
       fetch_is_count <= {fetch_is_count[0], step == STEP_FETCH_COUNT};
     end
   end
@@ -277,8 +311,8 @@
   logic [17:0] zero_sad;
   logic        zero_sad_clk;
 
-  assign sad_arrives   = fetch_pending[1] & ~fetch_is_count[1] & ~frame_start;
-  assign counts_arrive = fetch_pending[1] & fetch_is_count[1] & ~frame_start;
+  assign sad_arrives   = fetch_pending[1] & ~fetch_is_count[1];
+  assign counts_arrive = fetch_pending[1] & fetch_is_count[1];
 
   clock_gate u_gate_zero_sad (
     .clk         (clk),
@@ -296,14 +330,13 @@
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .start           (counts_arrive),
-    .cancel          (frame_start),
     .count_word      (stats_data),
     .zero_sad        (zero_sad),
     .candidate_sad   (head_sad),
     .candidate_still ((head_mv_x == 9'd0) & (head_mv_y == 8'd0)),
-    .sad_margin      (applied_config.sad_margin),
-    .edge_min        (applied_config.edge_min),
-    .dominance       (applied_config.dominance),
+    .sad_margin      (sad_margin),
+    .edge_min        (edge_min),
+    .dominance       (dominance),
     .done            (judge_done),
     .steady          (judge_steady),
     .caption         (judge_caption)
@@ -319,15 +352,15 @@
   logic [5:0] new_confidence;
   logic [1:0] new_class;
 
-  assign state_request = ((step == STEP_STATE_READ) | (step == STEP_STATE_WRITE)) & ~frame_start;
+  assign state_request = (step == STEP_STATE_READ) | (step == STEP_STATE_WRITE);
   assign state_write   = step == STEP_STATE_WRITE;
   assign state_bank    = block_row[0];
   assign state_address = 9'({block_row[6:1], 4'b0000} - {4'b0000, block_row[6:1]} + {6'd0, block_column[6:3]});
   assign state_lane    = block_column[2:0];
 
   assign old_confidence = state_data[{block_column[2:0], 3'b000} +: 6];
-  assign raised         = {1'b0, old_confidence} + {1'b0, applied_config.conf_inc};
-  assign lowered        = {1'b0, old_confidence} - {1'b0, applied_config.conf_dec};
+  assign raised         = {1'b0, old_confidence} + {1'b0, conf_inc};
+  assign lowered        = {1'b0, old_confidence} - {1'b0, conf_dec};
 
   always_comb begin
     if (judge_steady) begin
@@ -336,9 +369,9 @@
       new_confidence = lowered[6] ? 6'd0 : lowered[5:0];
     end
 
-    if (new_confidence < applied_config.cand_level) begin
+    if (new_confidence < cand_level) begin
       new_class = 2'd0;
-    end else if (new_confidence < applied_config.overlay_level) begin
+    end else if (new_confidence < overlay_level) begin
       new_class = 2'd1;
     end else if (judge_caption) begin
       new_class = 2'd3;
@@ -380,8 +413,14 @@
   // Checks
   // ==========================================================================
 
-  assert property (@(posedge clk) disable iff (!rst_n) !(step != STEP_DECIDE && mode != MODE_ACTIVE))
-    else $error("classifier: block in flight outside the active state");
+  // Outside the active state only a block taken up before the close is in
+  // flight, and its state write must land before the filter fetches block
+  // rows 0 and 1 of the new frame.
+  assert property (@(posedge clk) disable iff (!rst_n) (step != STEP_DECIDE && mode != MODE_ACTIVE) |-> $past(step != STEP_DECIDE))
+    else $error("classifier: block launched outside the active state");
+
+  assert property (@(posedge clk) disable iff (!rst_n) !(step != STEP_DECIDE && mode != MODE_ACTIVE && fetch_enable))
+    else $error("classifier: filter fetch before the state write of a block from the closed frame");
 
   assert property (@(posedge clk) disable iff (!rst_n) !(step != STEP_DECIDE && !head_valid))
     else $error("classifier: block in flight without its result");
diff -ruN a/rtl/classifier_judge.sv b/rtl/classifier_judge.sv
--- a/rtl/classifier_judge.sv
+++ b/rtl/classifier_judge.sv
@@ -7,7 +7,6 @@
   input  logic        scan_en,
 
   input  logic        start,
-  input  logic        cancel,
 
   // Statistics and estimator result of the block
   input  logic [63:0] count_word,
@@ -148,9 +147,9 @@
       stage2_valid <= 1'b0;
       done         <= 1'b0;
     end else begin
-      stage1_valid <= start & ~cancel;
-      stage2_valid <= stage1_valid & ~cancel;
-      done         <= stage2_valid & ~cancel;
+      stage1_valid <= start;
+      stage2_valid <= stage1_valid;
+      done         <= stage2_valid;
     end
   end
 
diff -ruN a/rtl/classifier_skid.sv b/rtl/classifier_skid.sv
--- a/rtl/classifier_skid.sv
+++ b/rtl/classifier_skid.sv
@@ -10,8 +10,9 @@
   input  logic [35:0] in_data,
   output logic        in_ready,
 
-  // Frame close marks every entry already held as stale
+  // Frame close marks every entry not yet taken up as stale
   input  logic        close,
+  input  logic        head_taken,
   input  logic        pop,
 
   output logic        head_valid,
@@ -72,7 +73,7 @@
       end else if (head_from_tail) begin
         head_stale <= tail_stale | close;
       end else begin
-        head_stale <= head_valid & ~pop & (head_stale | close);
+        head_stale <= head_valid & ~pop & (head_stale | (close & ~head_taken));
       end
 
       if (tail_from_input) begin
diff -ruN a/rtl/gradient.sv b/rtl/gradient.sv
--- a/rtl/gradient.sv
+++ b/rtl/gradient.sv
@@ -15,7 +15,7 @@
   input  logic [19:0] win_in,
   input  logic [19:0] win_up1,
   input  logic [19:0] win_up2,
-  input  logic        frame_abort,
+  input  logic        frame_start,
   input  logic [12:0] grad_threshold,
 
   // Gradient of Sobel row r-1, one pair per clock
@@ -48,7 +48,10 @@
   logic       polar_first;
   logic       polar_last;
 
-  assign take = win_valid & win_grad & ~frame_abort;
+  // A frame start drops the previous frame's pairs in flight. A malformed
+  // condition does not, since those pairs arrived before it, but a pair whose
+  // right neighbour never came is dropped at the Sobel stage.
+  assign take = win_valid & win_grad & ~frame_start;
 
   // --------------------------------------------------------------------------
   // Control
@@ -76,14 +79,14 @@
       col_valid    <= take;
       col_first    <= take & win_first;
       col_last     <= take & win_last;
-      centre_valid <= col_valid & ~frame_abort;
-      sobel_valid  <= centre_valid & ~frame_abort;
+      centre_valid <= col_valid & ~frame_start;
+      sobel_valid  <= centre_valid & (centre_last | col_valid) & ~frame_start;
       sobel_first  <= centre_valid & centre_first;
       sobel_last   <= centre_valid & centre_last;
-      polar_valid  <= sobel_valid & ~frame_abort;
+      polar_valid  <= sobel_valid & ~frame_start;
       polar_first  <= sobel_valid & sobel_first;
       polar_last   <= sobel_valid & sobel_last;
-      gr_valid     <= polar_valid & ~frame_abort;
+      gr_valid     <= polar_valid & ~frame_start;
       gr_first     <= polar_valid & polar_first;
       gr_last      <= polar_valid & polar_last;
 
diff -ruN a/rtl/pixel_in.sv b/rtl/pixel_in.sv
--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -57,6 +57,7 @@
   logic [4:0]  blank;
   logic [2:0]  period;
   logic        flush_on;
+  logic        lone_abort;
 
   // --------------------------------------------------------------------------
   // Port registers
@@ -104,6 +105,7 @@
   logic take_pair;
   logic take_first;
   logic start_frame;
+  logic lone_pair;
   logic bad_frame;
   logic short_frame;
   logic end_frame;
@@ -115,6 +117,7 @@
     take_pair   = 1'b0;
     take_first  = 1'b0;
     start_frame = 1'b0;
+    lone_pair   = 1'b0;
     bad_frame   = 1'b0;
     short_frame = 1'b0;
     end_frame   = 1'b0;
@@ -126,11 +129,8 @@
     if (sof_in) begin
       short_frame = (state == LINE) || (state == GAP) || ((state == FLUSH) && !five_periods);
       if (sweep_done) begin
-        if (pix_eol) begin
-          bad_frame = 1'b1;
-        end else begin
-          start_frame = 1'b1;
-        end
+        start_frame = 1'b1;
+        lone_pair   = pix_eol;
       end
     end else begin
       case (state)
@@ -194,8 +194,8 @@
   assign since_reset = line_starts | ((state == FLUSH) & period_end & (period < 3'd5));
 
   // period_end is registered and marks the clock at which since is P-1. Before
-  // line 1 the period is unknown, so row 0 waits for the counter to saturate.
-  assign period_due = (px_row == '0) ? (since == 16'hfffe) : (since + 16'd2 == line_period);
+  // line 1 the period is unknown, so row 0 waits for the longest, 65,535.
+  assign period_due = (px_row == '0) ? (since == 16'hfffd) : (since + 16'd2 == line_period);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -211,6 +211,7 @@
       blank             <= '0;
       period            <= '0;
       flush_on          <= 1'b0;
+      lone_abort        <= 1'b0;
       frame_start       <= 1'b0;
       frame_abort       <= 1'b0;
       frame_end         <= 1'b0;
@@ -235,13 +236,13 @@
         px_row <= px_row + 11'd1;
       end
 
-      if (start_frame || take_first) begin
+      if ((start_frame && !lone_pair) || take_first) begin
         state <= LINE;
       end else if (take_pair && pix_eol) begin
         state <= GAP;
       end else if (end_frame) begin
         state <= FLUSH;
-      end else if (bad_frame || short_frame) begin
+      end else if (bad_frame || short_frame || lone_pair) begin
         state <= IDLE;
       end
 
@@ -270,11 +271,15 @@
         flush_on <= 1'b0;
       end
 
+      // A first line of one pair is malformed at its own pair, but its abort
+      // is held back one clock, as for a first line of two pairs. The units
+      // read frame_abort with frame_start as a cut of the frame before.
+      lone_abort        <= lone_pair;
       frame_start       <= start_frame;
-      frame_abort       <= bad_frame | short_frame;
+      frame_abort       <= bad_frame | short_frame | lone_abort;
       frame_end         <= end_frame;
       ev_frame_done     <= frame_good;
-      ev_malformed      <= bad_frame;
+      ev_malformed      <= bad_frame | lone_pair;
       ev_short_blanking <= short_frame;
     end
   end
diff -ruN a/rtl/wiarton_logo.sv b/rtl/wiarton_logo.sv
--- a/rtl/wiarton_logo.sv
+++ b/rtl/wiarton_logo.sv
@@ -245,7 +245,7 @@
     .win_in         (win_in),
     .win_up1        (win_up1),
     .win_up2        (win_up2),
-    .frame_abort    (frame_abort),
+    .frame_start    (frame_start),
     .grad_threshold (applied_config.grad_threshold),
     .gr_valid       (gr_valid),
     .gr_first       (),
@@ -348,6 +348,7 @@
     .state_byte        (state_byte),
     .state_grant       (state_grant),
     .state_data        (state_data),
+    .fetch_enable      (fetch_enable),
     .ev_late_result    (ev_late_result),
     .ev_dropped_result (ev_dropped_result),
     .ev_classified     (ev_classified)
diff -ruN a/tb/wiarton_logo_tb.sv b/tb/wiarton_logo_tb.sv
--- a/tb/wiarton_logo_tb.sv
+++ b/tb/wiarton_logo_tb.sv
@@ -250,7 +250,10 @@
   bit             frame_cut [int];
   int             mask_mismatches [int];
   int             mask_latency;
+  int             mask_probe [longint];
   longint         mask_pairs_seen;
+  longint         mask_sofs_seen;
+  int             unexpected_pairs;
   longint         class_seen [4];
   longint         offset_seen [5];
   longint         input_pairs_taken;
@@ -263,12 +266,14 @@
   int             me_stall;
   bit             me_bounded;
   longint         me_transfers;
+  longint         me_transfer_at [$];
 
   logic [287:0]   fmb_history [3];
   int             fmb_driven;
 
   counters_t      step_model;
   bit [31:0]      step_read [8];
+  bit [31:0]      step_seen [8];
 
   register_file   host_registers;
   settings_t      core_pending;
@@ -607,6 +612,7 @@
                      me_current.index, me_current.wait_limit));
     if (me_presenting && me_ready) begin
       me_transfers++;
+      me_transfer_at.push_back(now);
       if (!me_consumed) model.result_transferred(now, me_current.result);
       me_presenting = 0;
     end
@@ -651,11 +657,18 @@
 
     if (mask_valid) begin
       mask_pairs_seen++;
+      if (mask_sof) mask_sofs_seen++;
+      // The first of a run of unexpected pairs is reported and the rest
+      // counted, so that one frame cannot use up the error limit
       if (mask_expected.size() == 0) begin
-        fail("mask pair sent where none is expected");
+        if (unexpected_pairs == 0) fail($sformatf("mask pair sent where none is expected (sof %b eol %b)", mask_sof, mask_eol));
+        unexpected_pairs++;
       end else begin
         mask_pair_t entry = mask_expected.pop_front();
         longint latency = now - 1 - entry.input_time;
+        longint key = probe_key(entry.frame, entry.p, entry.y);
+        close_unexpected();
+        if (mask_probe.exists(key)) mask_probe[key] = int'(mask_class);
         if (mask_latency == 0) begin
           mask_latency = int'(latency);
           $display("mask latency %0d clocks", latency);
@@ -682,6 +695,54 @@
     end
   endtask
 
+  function automatic void close_unexpected();
+    if (unexpected_pairs > 1) fail($sformatf("%0d mask pairs in a row sent where none is expected", unexpected_pairs));
+    unexpected_pairs = 0;
+  endfunction
+
+  // ==========================================================================
+  // Block probes
+  // ==========================================================================
+  function automatic longint probe_key(int frame, int p, int y);
+    return (longint'(frame) << 32) | (longint'(y) << 16) | longint'(p);
+  endfunction
+
+  // A pixel of block (c, k) that no boundary offset moves into another block
+  function automatic longint block_probe_key(int frame, int c, int k, int height);
+    int rows_left = height - 1 - BLOCK * k;
+    int y = BLOCK * k + (rows_left < BLOCK / 2 ? rows_left : BLOCK / 2);
+    return probe_key(frame, (BLOCK * c + BLOCK / 2) / 2, y);
+  endfunction
+
+  function automatic void watch_block(int frame, int c, int k, int height);
+    mask_probe[block_probe_key(frame, c, k, height)] = -1;
+  endfunction
+
+  function automatic void expect_block_class(int frame, int c, int k, int height, int expected, string label);
+    longint key = block_probe_key(frame, c, k, height);
+    if (!mask_probe.exists(key) || mask_probe[key] < 0)
+      fail($sformatf("%s: block (%0d, %0d) never seen in the mask of frame %0d", label, c, k, frame));
+    else if (mask_probe[key] != int'({2'(expected), 2'(expected)}))
+      fail($sformatf("%s: block (%0d, %0d) has classes %b in the mask of frame %0d, expected %0d", label, c, k,
+                     4'(mask_probe[key]), frame, expected));
+  endfunction
+
+  // Class that one result gives a block under steps of 63, which set the
+  // confidence to 0 or 63 whatever it was before
+  function automatic int judged_class(frame_image image, settings_t s, int block, bit [35:0] result);
+    block_stats stats = new(image, s.grad_threshold);
+    int confidence = 0;
+    int class_value;
+    classify_block(s, stats, block, result, confidence, class_value);
+    return class_value;
+  endfunction
+
+  function automatic int transfers_between(longint first, longint last);
+    int count = 0;
+    foreach (me_transfer_at[i]) if (me_transfer_at[i] > first && me_transfer_at[i] < last) count++;
+    return count;
+  endfunction
+
   // ==========================================================================
   // Through bus and reset outputs
   // ==========================================================================
@@ -984,6 +1045,7 @@
                        mask_expected[i].y, mask_expected[i].frame, mask_expected.size() - i - 1));
         break;
       end
+    close_unexpected();
     foreach (model.ambiguity[i]) fail({"bench: outcome depends on internal delays: ", model.ambiguity[i]});
     model.ambiguity.delete();
     foreach (mask_mismatches[frame])
@@ -1282,6 +1344,96 @@
     frame_queue.push_back(close_plan("close 6", 1, 0, 0, 0, 0));
     finish_run();
     snapshot("me_sequencing close");
+    in_flight_results();
+  endtask
+
+  // ==========================================================================
+  // Run: me_sequencing, a result in flight at the close
+  // ==========================================================================
+  // The frame's last result goes on an idle link lead clocks before the edge
+  // that samples the next pix_sof. The other results of the last block row,
+  // or of every block row with all_late set, go after the end of flush line
+  // 1, the rest as their rows complete. The model takes each classification
+  // to last up to a margin, so all_late suits only a short frame and a small
+  // lead.
+  function automatic frame_plan in_flight_plan(string name, int width, int height, int lead, bit all_late);
+    int period = width / 2 + 16;
+    int columns = width / BLOCK;
+    int rows = (height + BLOCK - 1) / BLOCK;
+    frame_image image = stroke_scene(width, height);
+    frame_plan plan = new(name, image, period, BLANKING_PERIODS * period + 40);
+    for (int i = 0; i < columns * rows - 1; i++) begin
+      int k = i / columns;
+      plan.add_result(still_result(i == 0), AT_COMPLETE, all_late ? rows - 1 : k, 2);
+    end
+    plan.add_result(still_result(0), AT_NEXT_SOF, 0, -lead, 0);
+    return plan;
+  endfunction
+
+  // The frame with the late result has a higher edge minimum pending, so a
+  // block judged under the next frame's settings would stay at class 0. The
+  // frame after it sends no result for the last block, and the one after
+  // that clears every block.
+  task automatic in_flight_results();
+    // Width, height, clocks from the transfer to the close, all after flush line 1
+    int cases [6][4] = '{'{64, 32, 1, 1}, '{64, 32, 6, 1}, '{64, 32, 12, 0}, '{128, 48, 6, 0}, '{192, 70, 1, 0},
+                         '{192, 70, 12, 0}};
+    int cleared_width = 0;
+    int cleared_height = 0;
+    settings_t s = default_settings();
+    s.conf_inc      = MAX_CONFIDENCE;
+    s.conf_dec      = MAX_CONFIDENCE;
+    s.cand_level    = 1;
+    s.overlay_level = 1;
+    write_settings(s);
+    settle_config("in flight");
+    step_model = '{default: 0};
+    foreach (step_read[i]) step_read[i] = 0;
+    expect_counter_steps("before the results in flight");
+    foreach (cases[j]) begin
+      int width = cases[j][0];
+      int height = cases[j][1];
+      int lead = cases[j][2];
+      int period = width / 2 + 16;
+      int columns = width / BLOCK;
+      int rows = (height + BLOCK - 1) / BLOCK;
+      int last = columns * rows - 1;
+      string name = $sformatf("%0d x %0d, last result %0d clocks before the close", width, height, lead);
+      frame_plan flight = in_flight_plan(name, width, height, lead, cases[j][3] != 0);
+      int expected = judged_class(flight.image, s, last, still_result(0));
+      int serial;
+      if (width != cleared_width || height != cleared_height) begin
+        serial = frame_serial + frame_queue.size();
+        frame_queue.push_back(after_plan($sformatf("%0d x %0d cleared", width, height), width, height));
+        wait_frame_settled(serial);
+        expect_counter_steps($sformatf("%0d x %0d cleared", width, height));
+        cleared_width  = width;
+        cleared_height = height;
+      end
+      serial = frame_serial + frame_queue.size();
+      frame_queue.push_back(flight);
+      frame_queue.push_back(after_plan({name, ", the frame after"}, width, height, last));
+      frame_queue.push_back(after_plan({name, ", cleared"}, width, height));
+      watch_block(serial + 1, last % columns, rows - 1, height);
+      watch_block(serial + 2, last % columns, rows - 1, height);
+      wait_frame_started(serial);
+      if (expected == 0 || model.classes[(rows - 1) * STORE_COLUMNS + last % columns] == expected)
+        fail({"bench: ", name, ": the last block's class would not change"});
+      wait_until(runs[serial].start + 4 * period);
+      cfg_write(ADDR_EDGE_MIN, 511);
+      wait_frame_started(serial + 1);
+      wait_until(runs[serial + 1].start + 4 * MARGIN + 1);
+      expect_counter_steps(name);
+      expect_step(ADDR_LATE_RESULTS, 0, name);
+      expect_step(ADDR_CLASSIFIED, last + 1, name);
+      wait_until(runs[serial + 1].start + 4 * period);
+      cfg_write(ADDR_EDGE_MIN, 32'(s.edge_min));
+      wait_frame_settled(serial + 2);
+      expect_counter_steps({name, ", and the two frames after"});
+      expect_block_class(serial + 1, last % columns, rows - 1, height, expected, {name, ", the frame after"});
+      expect_block_class(serial + 2, last % columns, rows - 1, height, expected, {name, ", two frames after"});
+    end
+    finish_run();
   endtask
 
   // ==========================================================================
@@ -1959,6 +2111,7 @@
     snapshot("malformed");
     finish_run();
     malformed_results();
+    malformed_flight_cases();
   endtask
 
   // ==========================================================================
@@ -2072,12 +2225,16 @@
     return plan;
   endfunction
 
-  function automatic frame_plan after_plan(string name);
-    int width = 64;
+  // Moving results clear the class of every block that gets one. A count
+  // below zero sends every block's result.
+  function automatic frame_plan after_plan(string name, int width = 64, int height = 32, int sent = -1);
     int period = width / 2 + 16;
-    frame_image image = stroke_scene(width, 32);
+    int columns = width / BLOCK;
+    int blocks = columns * ((height + BLOCK - 1) / BLOCK);
+    frame_image image = stroke_scene(width, height);
     frame_plan plan = new(name, image, period, BLANKING_PERIODS * period + 100);
-    for (int i = 0; i < 8; i++) plan.add_result(moving_result(i == 0), AT_COMPLETE, i / 4, 2 + i % 4);
+    if (sent < 0) sent = blocks;
+    for (int i = 0; i < sent; i++) plan.add_result(moving_result(i == 0), AT_COMPLETE, i / columns, 2 + i % columns);
     return plan;
   endfunction
 
@@ -2114,6 +2271,7 @@
         seen     -= step_read[address - ADDR_FRAMES];
         expected -= counter_value(step_model, address);
       end
+      step_seen[address - ADDR_FRAMES] = seen;
       if (seen !== expected) begin
         if (wrong != "") wrong = {wrong, ", "};
         wrong = {wrong, $sformatf("%s %0d (model %0d)", counter_name(address), seen, expected)};
@@ -2125,6 +2283,13 @@
     if (wrong != "") fail({label, ": counters moved by ", wrong});
   endtask
 
+  // A counter step read by the last expect_counter_steps
+  function automatic void expect_step(int address, bit [31:0] expected, string label);
+    if (step_seen[address - ADDR_FRAMES] !== expected)
+      fail($sformatf("%s: %s moved by %0d, expected %0d", label, counter_name(address), step_seen[address - ADDR_FRAMES],
+                     expected));
+  endfunction
+
   task automatic malformed_results();
     settings_t s = default_settings();
     int serial;
@@ -2162,6 +2327,148 @@
   endtask
 
   // ==========================================================================
+  // Run: malformed, first lines of one and two pairs
+  // ==========================================================================
+  // The short first line closes the frame before it. Its first result waits
+  // for block 0, which can never complete, and one more result fills the
+  // link. The rest are offered on every clock from then on, so a third
+  // transfer before the next pix_sof means me_ready rose.
+  task automatic malformed_short_first_line();
+    for (int pairs = 2; pairs >= 1; pairs--) begin
+      string name = $sformatf("first line of %0d pair%s", pairs, pairs > 1 ? "s" : "");
+      int serial = frame_serial + frame_queue.size();
+      frame_image full_image = stroke_scene(64, 40);
+      frame_image short_image = stroke_scene(2 * pairs, 1);
+      frame_plan earlier = new({name, ", the frame before"}, full_image, 48, BLANKING_PERIODS * 48);
+      frame_plan short_frame = new(name, short_image, 48, 2000);
+      int taken;
+      for (int i = 0; i < 12; i++) earlier.add_result(still_result(i == 0), AT_COMPLETE, i / 4, 2 + i % 4);
+      short_frame.add_result(estimate(1, 0, 0, 512), AT_SOF, 0, 100, 0);
+      for (int i = 1; i < 4; i++) short_frame.add_result(estimate(0, 0, 0, 512), AT_SOF, 0, 100);
+      frame_queue.push_back(earlier);
+      frame_queue.push_back(short_frame);
+      frame_queue.push_back(after_plan({name, ", the frame after"}));
+      wait_frame_started(serial + 2);
+      wait_until(runs[serial + 2].start + 8 * MARGIN);
+      taken = transfers_between(runs[serial + 1].start, runs[serial + 2].start);
+      if (taken != 2) fail($sformatf("%s: the link took %0d results before the next pix_sof, expected 2", name, taken));
+      expect_counter_steps(name);
+      expect_step(ADDR_MALFORMED, 1, name);
+      expect_step(ADDR_LATE_RESULTS, 2, name);
+      wait_frame_settled(serial + 2);
+      expect_counter_steps({name, ", and the frame after"});
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: malformed, counts in flight at the condition
+  // ==========================================================================
+  // Block row 0 completes at the end of row 16, and row 17 follows after
+  // fewer than 16 idle clocks. With a stray line, the last block row completes
+  // at the end of flush line 1 and the line follows it. The rows' results
+  // come 3P after the condition and the next frame 40P after it.
+  function automatic frame_plan counts_in_flight_plan(string name, int width, int period, int idle, bit stray);
+    int height = 32;
+    int columns = width / BLOCK;
+    frame_image image = stroke_scene(width, height);
+    frame_plan plan = new(name, image, period, 0);
+    longint condition;
+    if (!stray) begin
+      condition = 16 * longint'(period) + width / 2 + idle;
+      for (int l = 17; l < height; l++) plan.lines[l].start = condition + longint'(l - 17) * period;
+      for (int i = 0; i < columns; i++) plan.add_result(still_result(i == 0), AT_DETECT, 0, 3 * period);
+    end else begin
+      condition = longint'(height) * period + width / 2 + idle;
+      plan.lines.push_back('{start: condition, pairs: width / 2, sof: 0, eol: 1, gap_at: -1, gap_length: 0});
+      for (int i = 0; i < columns; i++) plan.add_result(still_result(i == 0), AT_COMPLETE, 0, 2 + i);
+      for (int i = 0; i < columns; i++) plan.add_result(still_result(0), AT_DETECT, 0, 3 * period);
+    end
+    plan.blank = int'(condition + 40 * longint'(period) - plan.lines[plan.lines.size() - 1].start);
+    return plan;
+  endfunction
+
+  task automatic malformed_counts_in_flight(settings_t s);
+    // Width, line period, idle clocks, stray line
+    int cases [5][4] = '{'{64, 48, 0, 0}, '{96, 73, 5, 0}, '{128, 99, 11, 0}, '{64, 48, 0, 1}, '{128, 99, 11, 1}};
+    int serial = frame_serial + frame_queue.size();
+    frame_queue.push_back(after_plan("cleared before the counts in flight", 128));
+    wait_frame_settled(serial);
+    expect_counter_steps("cleared before the counts in flight");
+    foreach (cases[j]) begin
+      int width = cases[j][0];
+      int period = cases[j][1];
+      int idle = cases[j][2];
+      bit stray = cases[j][3] != 0;
+      int columns = width / BLOCK;
+      int row = stray ? 1 : 0;
+      string name = stray ? $sformatf("stray line %0d idle clocks after flush line 1, W %0d, P %0d", idle, width, period)
+                          : $sformatf("row 17 after %0d idle clocks, W %0d, P %0d", idle, width, period);
+      frame_plan plan = counts_in_flight_plan(name, width, period, idle, stray);
+      serial = frame_serial + frame_queue.size();
+      frame_queue.push_back(plan);
+      frame_queue.push_back(after_plan({name, ", the frame after"}, 128));
+      for (int c = 0; c < columns; c++) watch_block(serial + 1, c, row, 32);
+      wait_frame_started(serial + 1);
+      wait_until(runs[serial + 1].start + 4 * MARGIN + 1);
+      expect_counter_steps(name);
+      expect_step(ADDR_MALFORMED, 1, name);
+      expect_step(ADDR_LATE_RESULTS, 0, name);
+      expect_step(ADDR_CLASSIFIED, (row + 1) * columns, name);
+      wait_frame_settled(serial + 1);
+      expect_counter_steps({name, ", and the frame after"});
+      for (int c = 0; c < columns; c++)
+        expect_block_class(serial + 1, c, row, 32, judged_class(plan.image, s, row * columns + c, still_result(0)), name);
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: malformed, second line one clock past the longest period
+  // ==========================================================================
+  // Snapshots well before and just after the clock at which no second line
+  // has come within 65,535 clocks, and no mask pair of the frame
+  task automatic malformed_long_period();
+    string name = "second line 65,536 clocks after the first";
+    int serial = frame_serial + frame_queue.size();
+    longint pairs_before;
+    longint sofs_before;
+    frame_queue.push_back(malformed_plan(name, 64, 6, MAX_PERIOD + 1, 2000));
+    frame_queue.push_back(after_plan({name, ", the frame after"}));
+    wait_frame_started(serial);
+    pairs_before = mask_pairs_seen;
+    sofs_before  = mask_sofs_seen;
+    wait_until(runs[serial].start + MAX_PERIOD - 600);
+    expect_counter_steps({name, ", before the condition"});
+    expect_step(ADDR_MALFORMED, 0, {name, ", before the condition"});
+    wait_until(runs[serial].start + MAX_PERIOD + 4 * MARGIN + 1);
+    expect_counter_steps({name, ", after the condition"});
+    expect_step(ADDR_MALFORMED, 1, {name, ", after the condition"});
+    wait_frame_started(serial + 1);
+    wait_until(runs[serial + 1].start + 2 * 48);
+    if (mask_pairs_seen != pairs_before)
+      fail($sformatf("%s: %0d mask pairs sent for the frame, %0d with mask_sof", name, mask_pairs_seen - pairs_before,
+                     mask_sofs_seen - sofs_before));
+    wait_frame_settled(serial + 1);
+    expect_counter_steps({name, ", and the frame after"});
+  endtask
+
+  // Steps of 63 and levels of 1 give every classified block class 0 or its
+  // caption or logo class in one frame
+  task automatic malformed_flight_cases();
+    settings_t s = default_settings();
+    s.conf_inc      = MAX_CONFIDENCE;
+    s.conf_dec      = MAX_CONFIDENCE;
+    s.cand_level    = 1;
+    s.overlay_level = 1;
+    write_settings(s);
+    settle_config("malformed flight cases");
+    expect_counter_steps("before the flight cases");
+    malformed_short_first_line();
+    malformed_counts_in_flight(s);
+    malformed_long_period();
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Run: threshold_change
   // ==========================================================================
   // Blocks of graded stroke strength and orientation, some moving
@@ -2470,6 +2777,8 @@
     frame_serial   = 0;
     mask_latency   = 0;
     mask_pairs_seen = 0;
+    mask_sofs_seen = 0;
+    unexpected_pairs = 0;
     input_pairs_taken = 0;
     me_presenting  = 0;
     me_consumed    = 0;
@@ -2512,7 +2821,8 @@
     started        = 1;
     case (test_name)
       "full_height":              limit_ns = 3.0e6;
-      "malformed":                limit_ns = 5.0e6;
+      "malformed":                limit_ns = 9.0e6;
+      "me_sequencing":            limit_ns = 3.0e6;
       default:                    limit_ns = 1.5e6;
     endcase
     fork
