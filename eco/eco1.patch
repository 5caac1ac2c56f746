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
