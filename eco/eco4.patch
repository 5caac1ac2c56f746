diff -ruN a/model/logo_model.sv b/model/logo_model.sv
--- a/model/logo_model.sv
+++ b/model/logo_model.sv
@@ -533,7 +533,7 @@
         else if (lines[l].pairs < pairs)
           flag(FRAME_LINE_LENGTH, line_end(l), line_end(l));
         else if (lines[l].pairs > pairs)
-          flag(FRAME_LINE_LENGTH, lines[l].start + pairs - 1, line_end(l));
+          flag(FRAME_LINE_LENGTH, lines[l].start + pairs, line_end(l));
       end
 
       // After the last line
@@ -555,6 +555,9 @@
         sad_done   = line_end((BLOCK * k + BLOCK - 1) < height - 1 ? BLOCK * k + BLOCK - 1 : height - 1);
         if (BLOCK * k + BLOCK <= height - 1) count_done = line_end(BLOCK * k + BLOCK);
         else count_done = blanking == NEVER ? NEVER : blanking + pairs - 1;
+        // A longer line finishes the counts with its last pair within the width
+        if (BLOCK * k + BLOCK <= height - 1 && lines[BLOCK * k + BLOCK].pairs > pairs)
+          count_done = pair_time(pairs - 1, BLOCK * k + BLOCK);
         row_complete[k] = sad_done > count_done ? sad_done : count_done;
         row_expire[k]   = (BLOCK * k + 2 * BLOCK <= height - 1) ? lines[BLOCK * k + 2 * BLOCK].start : NEVER;
         if (in_detection(row_complete[k]) || near_detection(row_expire[k]))
diff -ruN a/rtl/pixel_in.sv b/rtl/pixel_in.sv
--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -183,6 +183,7 @@
   // --------------------------------------------------------------------------
 
   logic line_starts;
+  logic row_end;
   logic flush_last;
   logic since_reset;
   logic period_due;
@@ -193,6 +194,11 @@
   assign flush_last  = flush_more & next_is_last;
   assign since_reset = line_starts | ((state == FLUSH) & period_end & (period < 3'd5));
 
+  // A row after the first ends at the width whatever pix_eol says. A longer
+  // row is refused at the pair after it, and its last pair within the width
+  // must still close the row for the gradient and the block counts.
+  assign row_end = (state == LINE) & ((px_row == '0) ? pix_eol : next_is_last);
+
   // period_end is registered and marks the clock at which since is P-1. Before
   // line 1 the period is unknown, so row 0 waits for the longest, 65,535.
   assign period_due = (px_row == '0) ? (since == 16'hfffd) : (since + 16'd2 == line_period);
@@ -222,7 +228,7 @@
       px_valid <= start_frame | take_pair | flush_first | flush_more;
       px_flush <= flush_first | flush_more;
       px_first <= line_starts;
-      px_last  <= (take_pair & pix_eol) | flush_last;
+      px_last  <= (take_pair & row_end) | flush_last;
 
       if (line_starts) begin
         px_col <= '0;
diff -ruN a/tb/wiarton_logo_tb.sv b/tb/wiarton_logo_tb.sv
--- a/tb/wiarton_logo_tb.sv
+++ b/tb/wiarton_logo_tb.sv
@@ -2422,6 +2422,69 @@
   endtask
 
   // ==========================================================================
+  // Run: malformed, a row longer than the first at a block row's end
+  // ==========================================================================
+  // Rows up to 16k + 15 are normal, and row 16k + 16 carries extra pairs
+  // beyond the width with pix_eol on the last. No line follows. Block row
+  // k's results go back to back 3P after that row, those of earlier block
+  // rows as they complete, and the next frame comes 40P after it.
+  function automatic frame_plan long_row_plan(string name, int width, int period, int extra, int row);
+    int columns = width / BLOCK;
+    int long_row = BLOCK * row + BLOCK;
+    frame_image image = stroke_scene(width, long_row + 1);
+    frame_plan plan = new(name, image, period, 40 * period);
+    plan.lines[long_row].pairs = width / 2 + extra;
+    for (int i = 0; i < row * columns; i++)
+      plan.add_result(still_result(i == 0), AT_COMPLETE, i / columns, 2 + i % columns);
+    for (int i = row * columns; i < (row + 1) * columns; i++)
+      plan.add_result(still_result(i == 0), AT_SOF, 0, (long_row + 3) * period);
+    return plan;
+  endfunction
+
+  // Every extra pair count at the shortest and longest widths and periods
+  // for block row 0, and the shortest and longest extra for block row 1
+  task automatic malformed_long_rows(settings_t s);
+    int widths [2] = '{64, 128};
+    int slacks [2] = '{24, 43};
+    int serial = frame_serial + frame_queue.size();
+    frame_queue.push_back(after_plan("cleared before the long rows", 128));
+    wait_frame_settled(serial);
+    expect_counter_steps("cleared before the long rows");
+    for (int row = 0; row < 2; row++)
+      foreach (widths[w])
+        foreach (slacks[d])
+          for (int extra = 1; extra <= 8; extra++) begin
+            int width = widths[w];
+            int period = width / 2 + slacks[d];
+            int columns = width / BLOCK;
+            string name = $sformatf("row %0d of W/2 + %0d pairs, W %0d, P %0d", BLOCK * row + BLOCK, extra, width,
+                                    period);
+            frame_plan plan;
+            if (row == 1 && extra != 1 && extra != 8) continue;
+            plan = long_row_plan(name, width, period, extra, row);
+            if (judged_class(plan.image, s, row * columns + columns - 1, still_result(0)) == 0)
+              fail({"bench: ", name, ": the last block's class would not change"});
+            serial = frame_serial + frame_queue.size();
+            frame_queue.push_back(plan);
+            frame_queue.push_back(after_plan({name, ", the frame after"}, width));
+            for (int k = 0; k <= row; k++)
+              for (int c = 0; c < columns; c++) watch_block(serial + 1, c, k, 32);
+            wait_frame_started(serial + 1);
+            wait_until(runs[serial + 1].start + 4 * MARGIN + 1);
+            expect_counter_steps(name);
+            expect_step(ADDR_MALFORMED, 1, name);
+            expect_step(ADDR_LATE_RESULTS, 0, name);
+            expect_step(ADDR_CLASSIFIED, (row + 1) * columns, name);
+            wait_frame_settled(serial + 1);
+            expect_counter_steps({name, ", and the frame after"});
+            for (int k = 0; k <= row; k++)
+              for (int c = 0; c < columns; c++)
+                expect_block_class(serial + 1, c, k, 32, judged_class(plan.image, s, k * columns + c, still_result(0)),
+                                   name);
+          end
+  endtask
+
+  // ==========================================================================
   // Run: malformed, second line one clock past the longest period
   // ==========================================================================
   // Snapshots well before and just after the clock at which no second line
@@ -2464,6 +2527,7 @@
     expect_counter_steps("before the flight cases");
     malformed_short_first_line();
     malformed_counts_in_flight(s);
+    malformed_long_rows(s);
     malformed_long_period();
     finish_run();
   endtask
@@ -2821,7 +2885,7 @@
     started        = 1;
     case (test_name)
       "full_height":              limit_ns = 3.0e6;
-      "malformed":                limit_ns = 9.0e6;
+      "malformed":                limit_ns = 12.0e6;
       "me_sequencing":            limit_ns = 3.0e6;
       default:                    limit_ns = 1.5e6;
     endcase
