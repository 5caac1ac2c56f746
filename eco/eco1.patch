diff --git a/rtl/classifier.sv b/rtl/classifier.sv
index ae0477d..cf1f458 100644
--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -8,7 +8,6 @@ module classifier (
 
   // Frame events and settings
   input  logic                 frame_start,
-  input  logic                 frame_abort,
   input  logic [9:0]           width_pairs,
   input  logo_pkg::config_t    applied_config,
 
@@ -64,7 +63,6 @@ module classifier (
 
   mode_t       mode;
   step_t       step;
-  logic        aborted;
   logic        first_taken;
   logic [12:0] block_index;
   logic [6:0]  block_column;
@@ -119,15 +117,13 @@ module classifier (
   logic block_ready;
   logic block_beyond;
   logic deciding;
-  logic frozen;
 
   assign block_late   = block_index < blocks_expired;
   assign block_ready  = (block_index < sad_blocks_done) & (block_index < count_blocks_done);
   assign block_beyond = stats_frame_done & (block_index >= count_blocks_done);
 
-  // A frame that stops on a malformed condition classifies nothing more.
-  // What is held then waits for the next frame close.
-  assign frozen   = aborted & (mode != MODE_IDLE);
+  // A frame stopped by a malformed condition goes on taking results, since
+  // a result that is dropped at once must never stall the link.
   assign deciding = (step == STEP_DECIDE) & head_valid & ~frame_start;
 
   logic take_stale;
@@ -142,9 +138,9 @@ module classifier (
 
   assign take_stale        = deciding & head_stale;
   assign take_idle         = deciding & ~head_stale & (mode == MODE_IDLE);
-  assign take_open         = deciding & ~head_stale & ~frozen & (mode == MODE_WAITING) & head_first;
-  assign take_waiting_drop = deciding & ~head_stale & ~frozen & (mode == MODE_WAITING) & ~head_first;
-  assign active_normal     = deciding & ~head_stale & ~frozen & (mode == MODE_ACTIVE);
+  assign take_open         = deciding & ~head_stale & (mode == MODE_WAITING) & head_first;
+  assign take_waiting_drop = deciding & ~head_stale & (mode == MODE_WAITING) & ~head_first;
+  assign active_normal     = deciding & ~head_stale & (mode == MODE_ACTIVE);
   assign take_extra_first  = active_normal & head_first & ~first_taken;
   assign take_late         = active_normal & ~take_extra_first & block_late;
   assign take_launch       = active_normal & ~take_extra_first & ~block_late & block_ready;
@@ -164,20 +160,14 @@ module classifier (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mode         <= MODE_IDLE;
-      aborted      <= 1'b0;
       first_taken  <= 1'b0;
       block_index  <= '0;
       block_column <= '0;
       block_row    <= '0;
     end else if (frame_start) begin
       mode        <= MODE_WAITING;
-      aborted     <= 1'b0;
       first_taken <= 1'b0;
     end else begin
-      if (frame_abort && mode != MODE_IDLE) begin
-        aborted <= 1'b1;
-      end
-
       if (take_open) begin
         mode         <= MODE_ACTIVE;
         first_taken  <= 1'b1;
diff --git a/rtl/wiarton_logo.sv b/rtl/wiarton_logo.sv
index fb34bcb..dd39dc4 100644
--- a/rtl/wiarton_logo.sv
+++ b/rtl/wiarton_logo.sv
@@ -327,7 +327,6 @@ module wiarton_logo #(
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .frame_start       (frame_start),
-    .frame_abort       (frame_abort),
     .width_pairs       (width_pairs),
     .applied_config    (applied_config),
     .me_valid          (me_valid),
diff --git a/tb/wiarton_logo_tb.sv b/tb/wiarton_logo_tb.sv
index ab4abf6..321eba7 100644
--- a/tb/wiarton_logo_tb.sv
+++ b/tb/wiarton_logo_tb.sv
@@ -23,9 +23,15 @@ module wiarton_logo_tb;
   localparam int  ME_PATIENCE   = 64;
   localparam int  ME_AHEAD      = 4;
   localparam int  CFG_TIMEOUT   = 400;
-  localparam int  MAX_ERRORS    = 30;
+  localparam int  MAX_ERRORS    = 80;
   localparam real CFG_PERIOD    = 37.037;
 
+  // A result offered while no result is held or being classified finds the
+  // link free, because a dropped result leaves at its take-up edge, one clock
+  // after its transfer. me_ready may then stay low for two clocks at most,
+  // one for that edge and one for a registered ready.
+  localparam int  LINK_WAIT     = 2;
+
   // ==========================================================================
   // Ports
   // ==========================================================================
@@ -130,11 +136,14 @@ module wiarton_logo_tb;
   localparam int AT_NEXT_SOF = 3;
   localparam int AT_DETECT   = 4;
 
+  // wait_limit bounds the clocks for which me_ready may stay low while the
+  // result is offered (-1 for no bound)
   typedef struct {
     bit [35:0] result;
     int        anchor;
     int        row;
     int        offset;
+    int        wait_limit;
   } planned_result_t;
 
   class frame_plan;
@@ -155,8 +164,8 @@ module wiarton_logo_tb;
                           gap_at: -1, gap_length: 0});
     endfunction
 
-    function void add_result(bit [35:0] result, int anchor, int row, int offset);
-      results.push_back('{result: result, anchor: anchor, row: row, offset: offset});
+    function void add_result(bit [35:0] result, int anchor, int row, int offset, int wait_limit = -1);
+      results.push_back('{result: result, anchor: anchor, row: row, offset: offset, wait_limit: wait_limit});
     endfunction
   endclass
 
@@ -200,6 +209,7 @@ module wiarton_logo_tb;
     longint    earliest;
     int        frame;
     int        index;
+    int        wait_limit;
   } me_item_t;
 
   // ==========================================================================
@@ -238,6 +248,7 @@ module wiarton_logo_tb;
   core_event_t    events [$];
   mask_pair_t     mask_expected [$];
   bit             frame_cut [int];
+  int             mask_mismatches [int];
   int             mask_latency;
   longint         mask_pairs_seen;
   longint         class_seen [4];
@@ -250,11 +261,15 @@ module wiarton_logo_tb;
   longint         me_since;
   bit             me_consumed;
   int             me_stall;
+  bit             me_bounded;
   longint         me_transfers;
 
   logic [287:0]   fmb_history [3];
   int             fmb_driven;
 
+  counters_t      step_model;
+  bit [31:0]      step_read [8];
+
   register_file   host_registers;
   settings_t      core_pending;
   longint         core_pending_since;
@@ -450,7 +465,7 @@ module wiarton_logo_tb;
     // The estimator sends its results whether or not the core takes the frame
     foreach (plan.results[i])
       me_queue.push_back('{result: plan.results[i].result, earliest: anchor_time(run, plan.results[i]),
-                           frame: run.serial, index: i});
+                           frame: run.serial, index: i, wait_limit: plan.results[i].wait_limit});
     driving    = run;
     last_run   = run;
     runs.push_back(run);
@@ -563,6 +578,11 @@ module wiarton_logo_tb;
       me_since      = now;
       me_consumed   = 0;
       me_stall      = 0;
+      me_bounded    = me_current.wait_limit >= 0 && model.pending.size() == 0 && model.busy_until <= now;
+      // The model can hold a result here only after an earlier failure
+      if (me_current.wait_limit >= 0 && !me_bounded && errors == 0)
+        fail($sformatf("bench: %s: result %0d offered while the model holds a result", runs[me_current.frame].plan.name,
+                       me_current.index));
     end
     me_valid  = me_presenting;
     me_result = me_presenting ? me_current.result : {4'(rng.next()), rng.next()};
@@ -574,6 +594,9 @@ module wiarton_logo_tb;
       fail("me_ready is unknown");
       return;
     end
+    if (me_presenting && !me_ready && me_bounded && now - me_since == longint'(me_current.wait_limit))
+      fail($sformatf("%s: me_ready low on result %0d for longer than %0d clocks", runs[me_current.frame].plan.name,
+                     me_current.index, me_current.wait_limit));
     if (me_presenting && me_ready) begin
       me_transfers++;
       if (!me_consumed) model.result_transferred(now, me_current.result);
@@ -582,7 +605,7 @@ module wiarton_logo_tb;
     model.step(now);
     if (model.pending.size() > ME_AHEAD)
       fail($sformatf("the link took %0d results ahead of their blocks", model.pending.size()));
-    if (me_presenting && !me_ready && !core_settling() && (me_consumed || !model.would_wait(me_current.result))) begin
+    if (me_presenting && !me_ready && !me_bounded && !core_settling() && (me_consumed || !model.would_wait(me_current.result))) begin
       me_stall++;
       if (me_stall == ME_PATIENCE)
         fail($sformatf("me_ready held low for %0d clocks on result %0d of frame %0d, which needs no wait",
@@ -636,10 +659,15 @@ module wiarton_logo_tb;
           fail($sformatf("mask pair %0d of row %0d of frame %0d sent after the frame was cut", entry.p, entry.y, entry.frame));
         class_seen[entry.classes[1:0]]++;
         class_seen[entry.classes[3:2]]++;
-        if (mask_class !== entry.classes || mask_sof !== entry.sof || mask_eol !== entry.eol)
-          fail($sformatf("mask pair %0d of row %0d of frame %0d: class %b sof %b eol %b, expected %b %b %b",
-                         entry.p, entry.y, entry.frame, mask_class, mask_sof, mask_eol,
-                         entry.classes, entry.sof, entry.eol));
+        // The first pair of a frame that differs is reported, and the rest
+        // counted, so that one frame cannot use up the error limit
+        if (mask_class !== entry.classes || mask_sof !== entry.sof || mask_eol !== entry.eol) begin
+          if (!mask_mismatches.exists(entry.frame))
+            fail($sformatf("mask pair %0d of row %0d of frame %0d (%s): class %b sof %b eol %b, expected %b %b %b",
+                           entry.p, entry.y, entry.frame, runs[entry.frame].plan.name, mask_class, mask_sof, mask_eol,
+                           entry.classes, entry.sof, entry.eol));
+          mask_mismatches[entry.frame]++;
+        end
       end
     end else if (mask_sof || mask_eol || mask_class != 0) begin
       fail("mask_sof, mask_eol or mask_class set without mask_valid");
@@ -941,6 +969,11 @@ module wiarton_logo_tb;
         break;
       end
     foreach (model.ambiguity[i]) fail({"bench: outcome depends on internal delays: ", model.ambiguity[i]});
+    model.ambiguity.delete();
+    foreach (mask_mismatches[frame])
+      if (mask_mismatches[frame] > 1)
+        fail($sformatf("%0d mask pairs of frame %0d (%s) differ", mask_mismatches[frame], frame, runs[frame].plan.name));
+    mask_mismatches.delete();
     $display("checked %0d mask pairs (pixels of class 0 to 3: %0d %0d %0d %0d; boundary offsets -2 to +2: %0d %0d %0d %0d %0d), %0d results, counters %p",
              mask_pairs_seen, class_seen[0], class_seen[1], class_seen[2], class_seen[3],
              offset_seen[0], offset_seen[1], offset_seen[2], offset_seen[3], offset_seen[4], me_transfers, model.counters);
@@ -1829,6 +1862,207 @@ module wiarton_logo_tb;
     wait_frame_settled(17);
     snapshot("malformed");
     finish_run();
+    malformed_results();
+  endtask
+
+  // ==========================================================================
+  // Run: malformed, results after the condition
+  // ==========================================================================
+  // Strokes in every block, vertical and diagonal in a checkerboard. The
+  // previous frame is 60 brighter, so a block is static only under the zero
+  // vector.
+  function automatic frame_image stroke_scene(int width, int height);
+    frame_image image = new(width, height);
+    for (int y = 0; y < height; y++)
+      for (int x = 0; x < width; x++) begin
+        int value = texture(((x / BLOCK + y / BLOCK) % 2 == 1) ? 2 : 1, x, y, 250, 0);
+        image.set(x, y, value, value + 60);
+      end
+    return image;
+  endfunction
+
+  function automatic bit [35:0] still_result(bit first);
+    return estimate(first, 0, 0, 0);
+  endfunction
+
+  function automatic bit [35:0] moving_result(bit first);
+    return estimate(first, 2, 0, 0);
+  endfunction
+
+  // The clock at which the pins show the condition as the specification
+  // words it. A gap shows in its first clock and a long line at its extra
+  // pair, and every other condition has one clock.
+  function automatic longint condition_clock(frame_timeline timeline);
+    return timeline.condition == FRAME_LINE_GAP ? timeline.detect_first : timeline.detect_last;
+  endfunction
+
+  // The open row is the last block row that completed before the condition
+  // and has not expired. The row after it can no longer complete, and the
+  // result of its first block, sent last, is held until the next pix_sof.
+  //
+  // Active: the blocks up to the last two of the open row go before the
+  // condition. The first of the two goes in the first clock after it, then
+  // two results with first set, then the last block.
+  //
+  // Waiting: no result before the condition. Two results with first clear go
+  // in the first two clocks after it, then every block in order from block 0.
+  //
+  // The link has been idle for many clocks when the condition hits, so the
+  // result planned for the first clock after it must go in that clock.
+  function automatic void add_stopped_results(frame_plan plan, bit waiting);
+    int columns = plan.image.width / BLOCK;
+    int spacing = 2 * MARGIN + 4;
+    int next_sof = int'(plan.lines[plan.lines.size() - 1].start) + plan.blank;
+    frame_timeline timeline = new(plan.lines, longint'(next_sof), MARGIN);
+    int at = int'(condition_clock(timeline)) + 1;
+    int open_row = -1;
+    int held;
+    for (int k = 0; k < timeline.block_rows; k++)
+      if (timeline.row_complete[k] != NEVER && timeline.row_expire[k] == NEVER) open_row = k;
+    if (open_row < 0 || open_row + 1 >= timeline.block_rows || timeline.row_complete[open_row + 1] != NEVER) begin
+      fail({"bench: ", plan.name, ": no open block row with one after it that cannot complete"});
+      return;
+    end
+    held = (open_row + 1) * columns;
+
+    if (waiting) begin
+      plan.add_result(still_result(0), AT_SOF, 0, at, 0);
+      plan.add_result(still_result(0), AT_SOF, 0, at + 1, LINK_WAIT);
+      at += 2;
+      for (int i = 0; i < held; i++) begin
+        plan.add_result(still_result(i == 0), AT_SOF, 0, at, LINK_WAIT);
+        at += timeline.row_expire[i / columns] == NEVER ? spacing : 1;
+      end
+    end else begin
+      for (int i = 0; i < held - 2; i++)
+        plan.add_result(moving_result(i == 0), AT_COMPLETE, i / columns, 2 + i % columns);
+      plan.add_result(still_result(0), AT_SOF, 0, at, 0);
+      at += spacing;
+      plan.add_result(still_result(1), AT_SOF, 0, at, LINK_WAIT);
+      plan.add_result(still_result(1), AT_SOF, 0, at + 1, LINK_WAIT);
+      plan.add_result(still_result(0), AT_SOF, 0, at + 2, LINK_WAIT);
+      at += 2 + spacing;
+    end
+    plan.add_result(still_result(0), AT_SOF, 0, at);
+    if (at > next_sof - 2 * MARGIN) fail({"bench: ", plan.name, ": results run into the next frame"});
+  endfunction
+
+  // Every condition that can stop a frame while results flow. The mid-frame
+  // ones hit line 24, after block row 0 completes and before row 1 does.
+  function automatic frame_plan stopped_plan(int kind, bit waiting);
+    string names [7] = '{"short line", "long line", "gap", "short horizontal blanking", "31 lines", "stray line",
+                         "1081 lines"};
+    int width = 64;
+    int period = width / 2 + 16;
+    int height = (kind == 4) ? 31 : (kind == 6) ? 1081 : 32;
+    string name = names[kind];
+    frame_image image = stroke_scene(width, height);
+    frame_plan plan;
+    if (waiting) name = {name, ", waiting"};
+    else name = {name, ", active"};
+    plan = new(name, image, period, BLANKING_PERIODS * period + 600);
+    case (kind)
+      0: plan.lines[24].pairs = width / 2 - 1;
+      1: plan.lines[24].pairs = width / 2 + 1;
+      2: begin
+        plan.lines[24].gap_at     = 10;
+        plan.lines[24].gap_length = 3;
+      end
+      3: for (int l = 24; l < height; l++) plan.lines[l].start -= 8;
+      5: plan.lines.push_back('{start: height * period + 1, pairs: width / 2, sof: 0, eol: 1, gap_at: -1, gap_length: 0});
+      default: ;
+    endcase
+    add_stopped_results(plan, waiting);
+    return plan;
+  endfunction
+
+  function automatic frame_plan after_plan(string name);
+    int width = 64;
+    int period = width / 2 + 16;
+    frame_image image = stroke_scene(width, 32);
+    frame_plan plan = new(name, image, period, BLANKING_PERIODS * period + 100);
+    for (int i = 0; i < 8; i++) plan.add_result(moving_result(i == 0), AT_COMPLETE, i / 4, 2 + i % 4);
+    return plan;
+  endfunction
+
+  function automatic string counter_name(int address);
+    case (address)
+      ADDR_FRAMES:          return "FRAMES";
+      ADDR_GEOMETRY:        return "GEOMETRY";
+      ADDR_LINE_PERIOD:     return "LINE_PERIOD";
+      ADDR_MALFORMED:       return "MALFORMED";
+      ADDR_SHORT_BLANKING:  return "SHORT_BLANKING";
+      ADDR_LATE_RESULTS:    return "LATE_RESULTS";
+      ADDR_DROPPED_RESULTS: return "DROPPED_RESULTS";
+      ADDR_CLASSIFIED:      return "CLASSIFIED";
+      default:              return "unlisted";
+    endcase
+  endfunction
+
+  // Counter steps since the last call against the model's, so that each case
+  // is judged on its own whatever the cases before it did. GEOMETRY and
+  // LINE_PERIOD are compared as they read.
+  task automatic expect_counter_steps(string label);
+    longint requested = now;
+    string wrong = "";
+    if (model.counters_changed > now - 4 * MARGIN) fail({"bench: ", label, ": snapshot while counters move"});
+    cfg_write(ADDR_SNAPSHOT, rng.next());
+    for (int address = ADDR_FRAMES; address <= ADDR_CLASSIFIED; address++) begin
+      bit [31:0] value;
+      bit [31:0] seen;
+      bit [31:0] expected;
+      cfg_read(address, value);
+      seen     = value;
+      expected = counter_value(model.counters, address);
+      if (address != ADDR_GEOMETRY && address != ADDR_LINE_PERIOD) begin
+        seen     -= step_read[address - ADDR_FRAMES];
+        expected -= counter_value(step_model, address);
+      end
+      if (seen !== expected) begin
+        if (wrong != "") wrong = {wrong, ", "};
+        wrong = {wrong, $sformatf("%s %0d (model %0d)", counter_name(address), seen, expected)};
+      end
+      step_read[address - ADDR_FRAMES] = value;
+    end
+    step_model = model.counters;
+    if (model.counters_changed >= requested) fail({"bench: ", label, ": counters moved during the snapshot"});
+    if (wrong != "") fail({label, ": counters moved by ", wrong});
+  endtask
+
+  task automatic malformed_results();
+    settings_t s = default_settings();
+    int serial;
+
+    // Each classification sets the class outright, so the frame after a case
+    // shows in its mask every block that the case classified
+    s.conf_inc = MAX_CONFIDENCE;
+    s.conf_dec = MAX_CONFIDENCE;
+    write_settings(s);
+    settle_config("malformed results");
+    serial = frame_serial;
+    frame_queue.push_back(after_plan("before the stopped frames"));
+    wait_frame_settled(serial);
+    step_model = '{default: 0};
+    foreach (step_read[i]) step_read[i] = 0;
+    expect_counter_steps("before the stopped frames");
+
+    // The active frame's late result counts at the next pix_sof, and the
+    // waiting frame moves no counter before its condition
+    for (int kind = 0; kind < 7; kind++) begin
+      serial = frame_serial + frame_queue.size();
+      frame_queue.push_back(stopped_plan(kind, 0));
+      frame_queue.push_back(stopped_plan(kind, 1));
+      frame_queue.push_back(after_plan("after a stopped frame"));
+      wait_frame_started(serial + 1);
+      wait_until(runs[serial + 1].start + 4 * MARGIN + 1);
+      expect_counter_steps(runs[serial].plan.name);
+      wait_frame_settled(serial + 2);
+      expect_counter_steps({runs[serial + 1].plan.name, ", and the frame after"});
+    end
+
+    frame_queue.push_back(after_plan("after the stopped frames"));
+    finish_run();
+    expect_counter_steps("after the stopped frames");
   endtask
 
   // ==========================================================================
@@ -2144,6 +2378,7 @@ module wiarton_logo_tb;
     me_presenting  = 0;
     me_consumed    = 0;
     me_stall       = 0;
+    me_bounded     = 0;
     me_since       = 0;
     me_transfers   = 0;
     fmb_driven     = 0;
@@ -2180,7 +2415,8 @@ module wiarton_logo_tb;
 
     started        = 1;
     case (test_name)
-      "full_height", "malformed": limit_ns = 3.0e6;
+      "full_height":              limit_ns = 3.0e6;
+      "malformed":                limit_ns = 5.0e6;
       default:                    limit_ns = 1.5e6;
     endcase
     fork
