diff -ru a/tb/corregidor_mhe_tb.sv b/tb/corregidor_mhe_tb.sv
--- a/tb/corregidor_mhe_tb.sv	2026-12-26 04:11:28.000000000 +0000
+++ b/tb/corregidor_mhe_tb.sv	2026-12-26 05:29:03.663898370 +0000
@@ -26,7 +26,7 @@
   localparam logic [1:0]  REG_CONFIG  = 2'd1;
   localparam logic [1:0]  REG_STATUS  = 2'd2;
   localparam logic [1:0]  REG_INFO    = 2'd3;
-  localparam logic [15:0] VERSION     = 16'h0100;
+  localparam logic [15:0] VERSION     = 16'h0101;
 
   localparam int STATUS_CONFIG_ERROR = 16;
   localparam int STATUS_RANGE_ERROR  = 17;
@@ -55,6 +55,8 @@
     bit          maybe;
     bit          status;
     bit          info;
+    bit          executed;
+    int          ring_resets;
     logic [40:0] word;
     logic [40:0] mask;
     int          tag;
@@ -66,6 +68,13 @@
     int          tag;
   } ring_result_t;
 
+  typedef struct {
+    logic [3:0]  held;
+    logic [31:0] data;
+    bit          taken_idle;
+    bit          taken_running;
+  } config_case_t;
+
   // ====================================================================
   // Design under test
   // ====================================================================
@@ -187,6 +196,13 @@
   realtime         count_clear_lo_ns  = 0.0;
   realtime         count_clear_hi_ns  = 0.0;
 
+  // RUN and CONFIG as the node returned them
+  int              ring_resets        = 0;
+  bit              seen_run           = 1'b0;
+  logic [31:0]     seen_config        = 32'd8;
+  logic [31:0]     run_config         = 32'd8;
+  int              run_config_words   = 0;
+
   // ====================================================================
   // Random numbers and failure
   // ====================================================================
@@ -467,14 +483,16 @@
     logic [31:0]  result;
     bit           was_running;
 
-    due.valid  = 1'b1;
-    due.maybe  = maybe;
-    due.status = 1'b0;
-    due.info   = 1'b0;
-    due.mask   = '1;
-    due.tag    = tag;
-    due.at_ns  = $realtime;
-    due.word   = word;
+    due.valid       = 1'b1;
+    due.maybe       = maybe;
+    due.status      = 1'b0;
+    due.info        = 1'b0;
+    due.executed    = 1'b0;
+    due.ring_resets = ring_resets;
+    due.mask        = '1;
+    due.tag         = tag;
+    due.at_ns       = $realtime;
+    due.word        = word;
 
     // words for other nodes
     if (word[40])
@@ -485,6 +503,8 @@
     end
 
     // words for this node
+    due.executed = 1'b1;
+
     write    = word[39];
     register = word[33:32];
     data     = word[31:0];
@@ -502,7 +522,7 @@
       end
       REG_CONFIG: begin
         if (write) begin
-          if (reg_run || data < 32'd1 || data > 32'd8)
+          if ((reg_run && data[3:0] != reg_config) || data[3:0] < 4'd1 || data[3:0] > 4'd8)
             reg_config_error = 1'b1;
           else
             reg_config = data[3:0];
@@ -547,6 +567,9 @@
     reg_run           = 1'b0;
     reg_config        = 4'd8;
     reg_config_error  = 1'b0;
+    ring_resets++;
+    seen_run          = 1'b0;
+    seen_config       = 32'd8;
     range_clear_lo_ns = $realtime - 2.0 * RING_PERIOD_NS;
     range_clear_hi_ns = 1.0e18;
     pad_clear_lo_ns   = range_clear_lo_ns;
@@ -578,6 +601,33 @@
     end
   endfunction
 
+  // CONFIG held while RUN is 1
+  // Judged from the returned words alone, apart from the reference model.
+  // Words that entered before a ring reset acted are skipped, since they
+  // carry the registers from before it.
+  function automatic void config_hold_check(ring_expect_t due, logic [40:0] word);
+    if (!due.executed || due.ring_resets != ring_resets)
+      return;
+    case (due.word[33:32])
+      REG_CONTROL: begin
+        if (!seen_run && word[0] === 1'b1)
+          run_config = seen_config;
+        seen_run = word[0] === 1'b1;
+      end
+      REG_CONFIG: begin
+        if (!seen_run)
+          seen_config = word[31:0];
+        else begin
+          run_config_words++;
+          if (word[31:0] !== run_config)
+            fail($sformatf("CONFIG returned %h by a %s while RUN=1, but held %h when RUN rose",
+                           word[31:0], due.word[39] ? "write" : "read", run_config));
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
   always @(posedge ring_clk) begin : ring_side
     ring_expect_t due;
     bit           in_reset;
@@ -608,6 +658,7 @@
       if ($isunknown(ring_out_valid))
         fail("ring_out_valid unknown");
       else if (due.valid && ring_out_valid === 1'b1) begin
+        config_hold_check(due, ring_out_data);
         if ((ring_out_data & due.mask) !== (due.word & due.mask))
           fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, due.word, due.mask));
         else
@@ -970,6 +1021,7 @@
     if (int'(value[15:0]) != (sure_count & 16'hFFFF))
       fail($sformatf("STATUS.SUBTREES %0d at the end, %0d roots since the ring reset", value[15:0], sure_count));
     $display("run %s: %0d leaves, %0d roots checked, STATUS %h", test_name, leaves_accepted, roots_checked, value);
+    $display("run %s: %0d CONFIG words returned while RUN=1", test_name, run_config_words);
   endtask
 
   // ====================================================================
@@ -1096,6 +1148,32 @@
     wait_roots(600000, "five 64-leaf subtrees");
   endtask
 
+  // One CONFIG write from a set state, judged against the case alone
+  task automatic config_write_case(config_case_t rule, bit run, bit error_before);
+    logic [31:0] value;
+    bit          taken = run ? rule.taken_running : rule.taken_idle;
+    logic [31:0] after = {28'd0, taken ? rule.data[3:0] : rule.held};
+    string       what  = $sformatf("CONFIG write of %h with CONFIG %0d, RUN=%b, CONFIG_ERROR=%b",
+                                   rule.data, rule.held, run, error_before);
+
+    ring_write(REG_CONTROL, 32'd0);
+    ring_write(REG_CONFIG, {28'd0, rule.held});
+    ring_write(REG_STATUS, 32'h0001_0000);
+    if (error_before)
+      ring_write(REG_CONFIG, 32'd0);
+    ring_write(REG_CONTROL, {31'd0, run});
+
+    ring_access(1'b1, REG_CONFIG, rule.data, 0, value);
+    if (value !== after)
+      fail($sformatf("%s returned %h, expected %h", what, value, after));
+    ring_read(REG_CONFIG, value);
+    if (value !== after)
+      fail($sformatf("%s left CONFIG %h, expected %h", what, value, after));
+    ring_read(REG_STATUS, value);
+    if (value[STATUS_CONFIG_ERROR] !== (error_before | !taken))
+      fail($sformatf("%s left CONFIG_ERROR %b, expected %b", what, value[STATUS_CONFIG_ERROR], error_before | !taken));
+  endtask
+
   task automatic run_errors();
     logic [31:0] value;
     logic [40:0] word;
@@ -1104,6 +1182,23 @@
     int          tags [$];
     logic [31:0] config_values [7] = '{0, 9, 15, 5, 12, 8, 1};
 
+    // held size, written value, taken with RUN=0, taken with RUN=1
+    config_case_t config_cases [13] = '{
+      '{4'd3, 32'd3,         1'b1, 1'b1},
+      '{4'd3, 32'hFFFF_FFF3, 1'b1, 1'b1},
+      '{4'd1, 32'd1,         1'b1, 1'b1},
+      '{4'd8, 32'd8,         1'b1, 1'b1},
+      '{4'd3, 32'd2,         1'b1, 1'b0},
+      '{4'd3, 32'd1,         1'b1, 1'b0},
+      '{4'd3, 32'd7,         1'b1, 1'b0},
+      '{4'd3, 32'd8,         1'b1, 1'b0},
+      '{4'd3, 32'd0,         1'b0, 1'b0},
+      '{4'd3, 32'd9,         1'b0, 1'b0},
+      '{4'd3, 32'd11,        1'b0, 1'b0},
+      '{4'd8, 32'd0,         1'b0, 1'b0},
+      '{4'd1, 32'd9,         1'b0, 1'b0}
+    };
+
     set_size(1);
     sink_mode = SINK_READY;
     push_leaves(2);
@@ -1182,13 +1277,26 @@
     if (value[18:16] !== 3'b000)
       fail($sformatf("STATUS %h after clearing RANGE_ERROR", value));
 
-    // CONFIG while RUN=1, and values outside 1 to 8
+    // CONFIG while RUN=1: another size is rejected, the held size taken
     ring_access(1'b1, REG_CONFIG, 32'd3, 0, value);
     ring_read(REG_STATUS, value);
     if (value[STATUS_CONFIG_ERROR] !== 1'b1)
-      fail("a CONFIG write while RUN=1 did not set CONFIG_ERROR");
+      fail("a CONFIG write of another size while RUN=1 did not set CONFIG_ERROR");
     ring_access(1'b1, REG_STATUS, 32'h0001_0000, 0, value);
+    ring_access(1'b1, REG_CONFIG, 32'd1, 0, value);
+    ring_read(REG_STATUS, value);
+    if (value[STATUS_CONFIG_ERROR] !== 1'b0)
+      fail("a CONFIG write of the held size while RUN=1 set CONFIG_ERROR");
     set_run(1'b0);
+
+    // each CONFIG rule with RUN at 0 and 1, CONFIG_ERROR clear and set
+    foreach (config_cases[i])
+      for (int state = 0; state < 4; state++)
+        config_write_case(config_cases[i], state[0], state[1]);
+    ring_access(1'b1, REG_CONTROL, 32'd0, 0, value);
+    ring_access(1'b1, REG_STATUS, 32'h0001_0000, 0, value);
+
+    // values outside 1 to 8 with RUN=0
     foreach (config_values[i]) begin
       ring_access(1'b1, REG_CONFIG, config_values[i], 0, value);
       ring_read(REG_STATUS, value);
