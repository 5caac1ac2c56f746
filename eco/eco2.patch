diff --git a/model/logo_model.sv b/model/logo_model.sv
index e8c5185..04141d5 100644
--- a/model/logo_model.sv
+++ b/model/logo_model.sv
@@ -40,13 +40,14 @@ package logo_model;
   localparam int ADDR_DROPPED_RESULTS = 'h16;
   localparam int ADDR_CLASSIFIED      = 'h17;
 
-  localparam bit [31:0] ID_VALUE = 32'h574C_4731;
+  localparam bit [31:0] ID_VALUE = 32'h574C_4732;
 
   localparam int STATUS_CONFIG_PENDING  = 0;
   localparam int STATUS_SNAPSHOT_BUSY   = 1;
   localparam int STATUS_SNAPSHOT_ERROR  = 2;
   localparam int STATUS_SNAPSHOT_VALID  = 3;
   localparam int STATUS_CORE_IN_RESET   = 4;
+  localparam int STATUS_WRITE_IGNORED   = 5;
 
   typedef enum int {REG_UNLISTED, REG_CONFIG, REG_READ_ONLY, REG_WRITE_ONLY, REG_COUNTER} register_kind_t;
 
@@ -105,6 +106,7 @@ package logo_model;
 
   class register_file;
     bit [31:0] value [8];
+    bit        write_ignored;
 
     function new();
       reset();
@@ -113,11 +115,22 @@ package logo_model;
     function void reset();
       for (int address = 0; address < 8; address++)
         value[address] = register_default(address);
+      write_ignored = 0;
     endfunction
 
     function void write(int address, bit [31:0] data);
-      if (register_kind(address) == REG_CONFIG)
-        value[address] = data & register_fields(address);
+      case (register_kind(address))
+        REG_CONFIG:     value[address] = data & register_fields(address);
+        REG_WRITE_ONLY: ;
+        default:        write_ignored = 1;
+      endcase
+    endfunction
+
+    // A read of STATUS returns write_ignored and clears it
+    function bit status_read();
+      bit held = write_ignored;
+      write_ignored = 0;
+      return held;
     endfunction
 
     function settings_t settings();
diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 416cfab..767fffa 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -31,7 +31,7 @@ module cfg_regs
   input  counters_t   snapshot
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h574C_4731;
+  localparam logic [31:0] ID_VALUE = 32'h574C_4732;
 
   // Register map
   localparam logic [7:0] ADDRESS_ID              = 8'h00;
@@ -55,6 +55,9 @@ module cfg_regs
   logic        write_dominance;
   logic        write_confidence_step;
   logic        write_class_levels;
+  logic        write_ignored_set;
+  logic        write_ignored_clear;
+  logic        write_ignored;
   logic        grad_threshold_clk;
   logic        sad_margin_clk;
   logic        edge_min_clk;
@@ -104,6 +107,19 @@ module cfg_regs
                             | write_dominance | write_confidence_step | write_class_levels;
   assign snapshot_requested = write & (cfg_addr == ADDRESS_SNAPSHOT);
 
+  // STATUS write_ignored. A read of STATUS returns the bit from before the
+  // edge that clears it.
+  assign write_ignored_set   = write & ~config_written & ~snapshot_requested;
+  assign write_ignored_clear = accept & ~cfg_we & (cfg_addr == ADDRESS_STATUS);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_ignored <= 1'b0;
+    end else begin
+      write_ignored <= write_ignored_set | (write_ignored & ~write_ignored_clear);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Configuration registers
   // --------------------------------------------------------------------------
@@ -248,7 +264,7 @@ module cfg_regs
         ADDRESS_DOMINANCE:       read_value[3:0] = dominance;
         ADDRESS_CONFIDENCE_STEP: read_value = {18'd0, conf_dec, 2'd0, conf_inc};
         ADDRESS_CLASS_LEVELS:    read_value = {18'd0, overlay_level, 2'd0, cand_level};
-        ADDRESS_STATUS:          read_value = {27'd0, core_in_reset, snapshot_valid,
+        ADDRESS_STATUS:          read_value = {26'd0, write_ignored, core_in_reset, snapshot_valid,
                                                snapshot_error, snapshot_busy, config_pending};
         default:                 read_value = '0;
       endcase
diff --git a/tb/wiarton_logo_tb.sv b/tb/wiarton_logo_tb.sv
index 321eba7..7c5ceb1 100644
--- a/tb/wiarton_logo_tb.sv
+++ b/tb/wiarton_logo_tb.sv
@@ -330,6 +330,14 @@ module wiarton_logo_tb;
     end
   endfunction
 
+  // Every read of STATUS is checked against the host's write_ignored, which
+  // the read clears
+  function automatic void status_read(bit [31:0] value);
+    bit expected = host_registers.status_read();
+    if (value[STATUS_WRITE_IGNORED] !== expected)
+      fail($sformatf("STATUS write_ignored %b, expected %b", value[STATUS_WRITE_IGNORED], expected));
+  endfunction
+
   function automatic settings_t applied_at_close();
     if (core_pending_unknown) fail("bench: frame opened while the core's configuration is undetermined");
     if (core_pending_since > now - CONFIG_DELAY)
@@ -787,6 +795,7 @@ module wiarton_logo_tb;
       end
     end
     if (acked && write) config_written(address, data);
+    if (acked && !write && address == ADDR_STATUS) status_read(read_data);
     if (!acked && rst_cfg_n === 1'b1) fail($sformatf("no cfg_ack for address %h", address));
     if (acked) @(negedge clk_cfg);
     cfg_req_kept = acked && keep;
@@ -818,10 +827,17 @@ module wiarton_logo_tb;
   task automatic expect_status(bit [4:0] expected, bit [4:0] care, string label);
     bit [31:0] value;
     cfg_read(ADDR_STATUS, value);
-    if (value[31:5] !== 0 || ((value[4:0] ^ expected) & care) !== 0)
+    if (value[31:6] !== 0 || ((value[4:0] ^ expected) & care) !== 0)
       fail($sformatf("%s: STATUS %b, expected %b under %b", label, value[4:0], expected, care));
   endtask
 
+  task automatic expect_write_ignored(bit expected, string label, bit keep = 0);
+    bit [31:0] value;
+    cfg_read(ADDR_STATUS, value, keep);
+    if (value[STATUS_WRITE_IGNORED] !== expected)
+      fail($sformatf("%s: write_ignored %b, expected %b", label, value[STATUS_WRITE_IGNORED], expected));
+  endtask
+
   task automatic wait_config_taken(string label);
     bit [31:0] value;
     for (int tries = 0; tries < 200; tries++) begin
@@ -1275,6 +1291,7 @@ module wiarton_logo_tb;
     bit [31:0] value;
     bit [31:0] frozen [int];
     int read_only [10] = '{ADDR_ID, 1, ADDR_STATUS, 'h0A, 'h0F, ADDR_FRAMES, ADDR_CLASSIFIED, 'h18, 'h80, 'hFF};
+    int ignored [6] = '{ADDR_ID, 1, ADDR_STATUS, 'h0C, ADDR_MALFORMED, 'hFF};
     int width  = 64;
     int height = 32;
     int period = width / 2 + 16;
@@ -1292,8 +1309,11 @@ module wiarton_logo_tb;
     // Read-only, write-only and unlisted addresses ignore writes
     foreach (read_only[i]) begin
       int address = read_only[i];
+      bit [31:0] expected = 0;
+      if (address == ADDR_ID) expected = ID_VALUE;
+      if (address == ADDR_STATUS) expected[STATUS_WRITE_IGNORED] = 1;
       cfg_write(address, rng.next() | 32'h8000_0001, 1);
-      expect_register(address, address == ADDR_ID ? ID_VALUE : 0, "write to a read-only or unlisted address");
+      expect_register(address, expected, "write to a read-only or unlisted address");
     end
     expect_status(5'b00000, 5'b11111, "after writes to read-only addresses");
     expect_register(ADDR_SNAPSHOT, 0, "SNAPSHOT read");
@@ -1317,8 +1337,27 @@ module wiarton_logo_tb;
       cfg_write(address, register_default(address), address != ADDR_CLASS_LEVELS);
     for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++)
       expect_register(address, register_default(address), "default restored");
+
+    // write_ignored: each kind of ignored write sets it, and the read of
+    // STATUS that returns it clears it. Back to back throughout.
+    expect_write_ignored(0, "before the ignored writes", 1);
+    foreach (ignored[i]) begin
+      cfg_write(ignored[i], rng.next(), 1);
+      expect_write_ignored(1, $sformatf("write to %h", ignored[i]), 1);
+      expect_write_ignored(0, $sformatf("second read after a write to %h", ignored[i]), 1);
+    end
+    for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++) begin
+      cfg_write(address, register_default(address), 1);
+      expect_write_ignored(0, $sformatf("write to %h", address), 1);
+    end
+    cfg_write(ignored[rng.below(6)], rng.next(), 1);
+    cfg_write(ADDR_GRAD_THRESHOLD, register_default(ADDR_GRAD_THRESHOLD), 1);
+    expect_write_ignored(1, "configuration write after an ignored write", 1);
+    expect_write_ignored(0, "second read after a configuration write");
     settle_config("registers");
     expect_status(5'b00000, 5'b11111, "idle");
+    cfg_write(ADDR_SNAPSHOT, rng.next(), 1);
+    expect_write_ignored(0, "write to SNAPSHOT");
 
     // Frames that move every counter
     mark_static(is_static, width, height, 0, 0, 32, 32);
@@ -1505,6 +1544,24 @@ module wiarton_logo_tb;
     end
     if (value[STATUS_CONFIG_PENDING] || value[STATUS_CORE_IN_RESET]) fail("core never settles after a reset");
 
+    // A core reset alone keeps write_ignored, seen by a read of STATUS in the
+    // first clk_cfg cycle after the release
+    cfg_write('h0D, rng.next());
+    @(core_tick);
+    #1;
+    core_reset_assert();
+    #(4 * CFG_PERIOD);
+    @(negedge clk_cfg);
+    #0.05;
+    core_reset_release();
+    begin
+      bit acked;
+      cfg_access(0, ADDR_STATUS, 0, value, acked, 0, 1);
+      if (value[STATUS_WRITE_IGNORED] !== 1'b1) fail("write_ignored lost in a core reset");
+    end
+    expect_write_ignored(0, "second read after a core reset");
+    wait_clocks(SWEEP_DONE);
+
     // Snapshots at several distances after a core reset: either an error, or
     // a valid snapshot of the cleared counters
     for (int distance = 1; distance <= 21; distance += 5) begin
@@ -1587,10 +1644,11 @@ module wiarton_logo_tb;
     queue_weak("cut", 1, long_blank);
     queue_weak("after", 3, long_blank);
 
-    // A cfg reset in mid-frame while a counter read waits behind a snapshot;
-    // a write in the first clk_cfg cycle after it
+    // A cfg reset in mid-frame while a counter read waits behind a snapshot,
+    // with write_ignored set; a write in the first clk_cfg cycle after it
     wait_frame_started(2);
     wait_until(runs[2].start + 10 * period);
+    cfg_write('h0E, rng.next());
     fork
       begin
         cfg_write(ADDR_SNAPSHOT, 0, 1);
@@ -1613,6 +1671,7 @@ module wiarton_logo_tb;
     join
     for (int address = 0; address < 8; address++)
       expect_register(address, host_registers.value[address], "registers after a cfg reset");
+    expect_write_ignored(0, "after a cfg reset in mid-traffic");
     expect_status(5'b00000, 5'b01110, "snapshot state after a cfg reset");
     expect_counters_zero("counters without a snapshot after a cfg reset");
 
@@ -1644,6 +1703,43 @@ module wiarton_logo_tb;
         expect_status(5'b00000, 5'b01111, "after a cfg reset without a write");
     end
 
+    // write_ignored after cfg resets: one alone with the bit set and a read
+    // of STATUS in the first cycle after it, then one amid ignored writes
+    // back to back with an ignored write in the first cycle after it
+    cfg_write(ADDR_CLASSIFIED, rng.next());
+    @(negedge clk_cfg);
+    #0.05;
+    cfg_reset_assert();
+    #(3 * CFG_PERIOD);
+    @(negedge clk_cfg);
+    #0.05;
+    rst_cfg_n = 1'b1;
+    begin
+      bit acked;
+      cfg_access(0, ADDR_STATUS, 0, value, acked, 0, 1);
+      if (value[STATUS_WRITE_IGNORED] !== 1'b0) fail("write_ignored kept in a cfg reset");
+    end
+    fork
+      begin
+        cfg_write('h10, rng.next(), 1);
+        cfg_write('h01, rng.next(), 1);
+      end
+      begin
+        bit acked;
+        @(cfg_request_driven);
+        @(cfg_request_driven);
+        #2;
+        cfg_reset_assert();
+        #20;
+        @(negedge clk_cfg);
+        #0.05;
+        rst_cfg_n = 1'b1;
+        cfg_access(1, ADDR_ID, 0, value, acked, 1, 1);
+      end
+    join
+    expect_write_ignored(1, "ignored write in the first cycle after a cfg reset", 1);
+    expect_write_ignored(0, "second read after a cfg reset");
+
     // A write cut by a cfg reset leaves the core's settings open until the
     // next full write
     wait_frame_settled(4);
