diff -ru a/tests/unit/ring/tb_ring_node.sv b/tests/unit/ring/tb_ring_node.sv
--- a/tests/unit/ring/tb_ring_node.sv	2026-12-26 04:11:28.000000000 +0000
+++ b/tests/unit/ring/tb_ring_node.sv	2026-12-26 05:30:37.914318430 +0000
@@ -15,6 +15,8 @@
   localparam int RING_PERIOD = 2 * RING_HALF;
   localparam int CYCLES      = 1 << 16;
 
+  localparam logic [15:0] INFO_VERSION = 16'h0101;
+
   // Longest time from an error pulse to its sticky bit: holdoff, toggle
   // register, two synchronizer flops and edge detection, with margin
   localparam longint ERROR_LATENCY = 40000;
@@ -207,6 +209,18 @@
     size_last = core_size;
   end
 
+  // The node's own CONFIG register holds while its RUN register is 1
+  int config_writes_in_run = 0;
+
+  assert property (@(posedge ring_clk) disable iff (ring_rst) u_dut.run |=> $stable(u_dut.config_size))
+    else fail($sformatf("config_size changed to %0d while run was 1", u_dut.config_size));
+
+  always @(posedge ring_clk) begin
+    if (u_dut.run && u_dut.config_write) begin
+      config_writes_in_run++;
+    end
+  end
+
   // ====================================================================
   // Register model
   // ====================================================================
@@ -245,7 +259,7 @@
       end
       REG_CONFIG: begin
         if (word[39]) begin
-          if (!model_run && value[3:0] >= 4'd1 && value[3:0] <= 4'd8) begin
+          if ((!model_run || value[3:0] == model_size) && value[3:0] >= 4'd1 && value[3:0] <= 4'd8) begin
             model_size = value[3:0];
           end else begin
             model_errors[0] = 1'b1;
@@ -260,7 +274,7 @@
         result[18:16] = model_errors;
       end
       default: begin
-        result = {VERSION, 12'd0, 4'(LANES)};
+        result = {INFO_VERSION, 12'd0, 4'(LANES)};
       end
     endcase
 
@@ -495,6 +509,7 @@
   task automatic test_run_and_size();
     logic [31:0] result;
     logic [3:0]  size;
+    logic [3:0]  other;
     logic        was_low;
 
     $display("test run and size");
@@ -514,16 +529,28 @@
         fail($sformatf("core_size %0d with core_run set, expected %0d", core_size, size));
       end
 
-      // Rejected while RUN is set, and core_size stays frozen
-      write_register(REG_CONFIG, {28'd0, 4'($urandom_range(8, 1))}, result);
+      // Under RUN another size is rejected and the held size taken,
+      // which leaves CONFIG_ERROR as it was, and core_size stays frozen
+      other = 4'($urandom_range(7, 1));
+      if (other >= size) begin
+        other++;
+      end
+      write_register(REG_CONFIG, {28'd0, other}, result);
       if (result[3:0] != size) begin
-        fail("CONFIG changed by a write while RUN was set");
+        fail("CONFIG changed by a write of another size while RUN was set");
       end
-      expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "CONFIG_ERROR after a write under RUN");
+      expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "CONFIG_ERROR after a write of another size under RUN");
+      write_register(REG_CONFIG, {28'd0, size}, result);
+      if (result != {28'd0, size}) begin
+        fail($sformatf("CONFIG write of the held size %0d under RUN read back %h", size, result));
+      end
+      expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "CONFIG_ERROR set before a write of the held size");
       write_register(REG_STATUS, 32'h0001_0000, result);
       if (result[16]) begin
         fail("CONFIG_ERROR not cleared by writing 1");
       end
+      write_register(REG_CONFIG, {28'd0, size}, result);
+      expect_register(REG_STATUS, 32'h0001_0000, 32'd0, "CONFIG_ERROR clear before a write of the held size");
       if (core_size != size) begin
         fail("core_size changed while core_run was set");
       end
@@ -575,7 +602,7 @@
 
     // Read-only fields and INFO ignore writes
     write_register(REG_INFO, 32'hffff_ffff, result);
-    if (result != {VERSION, 12'd0, 4'(LANES)}) begin
+    if (result != {INFO_VERSION, 12'd0, 4'(LANES)}) begin
       fail($sformatf("INFO read %h after a write", result));
     end
     write_register(REG_STATUS, 32'hfff8_ffff, result);
@@ -586,6 +613,76 @@
   endtask
 
   // ====================================================================
+  // Test: CONFIG write rules
+  // ====================================================================
+
+  typedef struct packed {
+    logic [3:0]  held;
+    logic [31:0] data;
+    logic        taken_idle;
+    logic        taken_running;
+  } config_case_t;
+
+  // held size, written value, taken with RUN=0, taken with RUN=1
+  localparam config_case_t CONFIG_CASES [13] = '{
+    '{4'd3, 32'd3,         1'b1, 1'b1},
+    '{4'd3, 32'hffff_fff3, 1'b1, 1'b1},
+    '{4'd1, 32'd1,         1'b1, 1'b1},
+    '{4'd8, 32'd8,         1'b1, 1'b1},
+    '{4'd3, 32'd2,         1'b1, 1'b0},
+    '{4'd3, 32'd1,         1'b1, 1'b0},
+    '{4'd3, 32'd7,         1'b1, 1'b0},
+    '{4'd3, 32'd8,         1'b1, 1'b0},
+    '{4'd3, 32'd0,         1'b0, 1'b0},
+    '{4'd3, 32'd9,         1'b0, 1'b0},
+    '{4'd3, 32'd11,        1'b0, 1'b0},
+    '{4'd8, 32'd0,         1'b0, 1'b0},
+    '{4'd1, 32'd9,         1'b0, 1'b0}
+  };
+
+  task automatic test_config_rules();
+    logic [31:0]  result;
+    logic [31:0]  after;
+    logic         run;
+    logic         error_before;
+    logic         taken;
+    config_case_t rule;
+    string        what;
+
+    $display("test CONFIG write rules");
+    foreach (CONFIG_CASES[index]) begin
+      for (int state = 0; state < 4; state++) begin
+        rule         = CONFIG_CASES[index];
+        run          = state[0];
+        error_before = state[1];
+        taken        = run ? rule.taken_running : rule.taken_idle;
+        after        = {28'd0, taken ? rule.data[3:0] : rule.held};
+        what         = $sformatf("CONFIG write of %h with CONFIG %0d, RUN=%b, CONFIG_ERROR=%b",
+                                 rule.data, rule.held, run, error_before);
+
+        write_register(REG_CONTROL, 32'd0, result);
+        write_register(REG_CONFIG, {28'd0, rule.held}, result);
+        write_register(REG_STATUS, 32'h0001_0000, result);
+        if (error_before) begin
+          write_register(REG_CONFIG, 32'd0, result);
+        end
+        write_register(REG_CONTROL, {31'd0, run}, result);
+
+        write_register(REG_CONFIG, rule.data, result);
+        if (result != after) begin
+          fail($sformatf("%s returned %h, expected %h", what, result, after));
+        end
+        expect_register(REG_CONFIG, 32'hffff_ffff, after, what);
+        expect_register(REG_STATUS, 32'h0001_0000, {15'd0, error_before | !taken, 16'd0}, what);
+      end
+    end
+
+    write_register(REG_CONTROL, 32'd0, result);
+    write_register(REG_STATUS, 32'h0001_0000, result);
+    write_register(REG_CONFIG, 32'd8, result);
+  endtask
+
+  // ====================================================================
   // Test: SUBTREES and BUSY
   // ====================================================================
 
@@ -915,6 +1012,7 @@
 
     test_protocol();
     test_run_and_size();
+    test_config_rules();
     test_subtrees();
     test_errors();
     test_error_holdoff();
@@ -923,6 +1021,7 @@
     test_first_access();
     test_subtrees();
 
+    $display("%0d CONFIG writes executed under RUN", config_writes_in_run);
     if (errors == 0) begin
       $display("PASS tb_ring_node");
     end else begin
