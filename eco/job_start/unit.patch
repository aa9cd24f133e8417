diff -ru a/tests/unit/ring/tb_ring_node.sv b/tests/unit/ring/tb_ring_node.sv
--- a/tests/unit/ring/tb_ring_node.sv	2026-12-26 16:01:17.340163841 +0000
+++ b/tests/unit/ring/tb_ring_node.sv	2026-12-26 16:05:19.477267814 +0000
@@ -9,18 +9,24 @@
 
   import mhe_pkg::*;
 
-  localparam int CLK_LOW     = 444;
-  localparam int CLK_HIGH    = 445;
+  localparam int CLK_LOW     = 400;
+  localparam int CLK_HIGH    = 400;
   localparam int RING_HALF   = 2000;
   localparam int RING_PERIOD = 2 * RING_HALF;
   localparam int CYCLES      = 1 << 16;
 
-  localparam logic [15:0] INFO_VERSION = 16'h0101;
+  localparam logic [15:0] INFO_VERSION = 16'h0102;
 
   // Longest time from an error pulse to its sticky bit: holdoff, toggle
   // register, two synchronizer flops and edge detection, with margin
   localparam longint ERROR_LATENCY = 40000;
 
+  // Ring edges from a leaf's transfer to the edge that registers a
+  // raise: the raise clears the leaf's error from WINDOW edges on and
+  // keeps it up to KEPT edges. In between the order is free.
+  localparam int RAISE_WINDOW = 8;
+  localparam int RAISE_KEPT   = 2;
+
   // ====================================================================
   // Clocks and resets
   // ====================================================================
@@ -253,6 +259,9 @@
     case (word[33:32])
       REG_CONTROL: begin
         if (word[39]) begin
+          if (value[0] && !model_run) begin
+            model_errors[2:1] = '0;
+          end
           model_run = value[0];
         end
         result[0] = model_run;
@@ -886,6 +895,390 @@
   endtask
 
   // ====================================================================
+  // Test: job start
+  // ====================================================================
+
+  localparam int CLK_PERIOD = CLK_LOW + CLK_HIGH;
+
+  // Each raise, with the error edges of the cycle it executes in
+  longint     raise_time   = -1;
+  logic [1:0] raise_errors = '0;
+  int         raises       = 0;
+  int         raises_met   = 0;
+
+  always @(posedge ring_clk) begin
+    if (!ring_rst && u_dut.control_write && u_dut.in_value[0] && !u_dut.run) begin
+      raise_time   = $time - RING_PERIOD;
+      raise_errors = u_dut.error_seen;
+      raises++;
+      if (u_dut.error_seen != '0) begin
+        raises_met++;
+      end
+    end
+  end
+
+  function automatic logic [31:0] raise_value();
+    return {31'($urandom), 1'b1};
+  endfunction
+
+  // RUN low, every error cleared and nothing in flight
+  task automatic job_idle();
+    logic [31:0] result;
+
+    write_register(REG_CONTROL, 32'd0, result);
+    wait_ring(12);
+    write_register(REG_STATUS, 32'h0007_0000, result);
+    expect_register(REG_STATUS, 32'h0007_0000, 32'd0, "errors before a job");
+  endtask
+
+  task automatic expect_errors(input logic [2:0] expected, input string what);
+    expect_register(REG_STATUS, 32'h0007_0000, {13'd0, expected, 16'd0}, what);
+  endtask
+
+  task automatic raise(input string what);
+    logic [31:0] result;
+
+    write_register(REG_CONTROL, raise_value(), result);
+    if (result != 32'd1) begin
+      fail($sformatf("%s: raise returned %h", what, result));
+    end
+  endtask
+
+  // The leaf is taken at the first clk edge, and the input unit's error
+  // register is set at the next one
+  task automatic leaf_error(input logic [1:0] kinds, output longint transfer);
+    @(posedge clk);
+    transfer = $time;
+    @(posedge clk);
+    #1;
+    range_error = kinds[0];
+    pad_error   = kinds[1];
+    @(posedge clk);
+    #1;
+    range_error = 1'b0;
+    pad_error   = 1'b0;
+  endtask
+
+  // Errors standing before the raise
+  task automatic test_raise_clears();
+    logic [1:0] kinds;
+
+    $display("test raise clears range and pad errors");
+    for (int round = 0; round < 24; round++) begin
+      kinds = 2'(round % 3 + 1);
+      job_idle();
+      pulse(kinds);
+      wait_ring(12);
+      expect_errors({kinds, 1'b0}, "errors before the raise");
+      raise("raise with errors set");
+      expect_errors(3'b000, "errors after a raise");
+      wait_ring(1);
+      if (!core_run) begin
+        fail("core_run not set after a raise");
+      end
+    end
+    expect_register(REG_INFO, 32'hffff_0000, {16'h0102, 16'd0}, "INFO.VERSION");
+  endtask
+
+  // An error edge in the raise's own cycle. The toggle changes between
+  // edges k+1 and k+2, away from the synchronizer's aperture, so the
+  // edge is detected in the cycle from k+3, where the raise executes.
+  task automatic test_raise_meets_error();
+    logic [1:0] earlier;
+    logic [1:0] kinds;
+    longint     start;
+    int         capture;
+
+    $display("test raise meets an error edge");
+    for (int round = 0; round < 30; round++) begin
+      earlier = 2'($urandom_range(3, 0));
+      kinds   = 2'($urandom_range(3, 1));
+      job_idle();
+      if (earlier != '0) begin
+        pulse(earlier);
+        wait_ring(12);
+      end
+
+      @(posedge ring_clk);
+      #1;
+      start   = $time - 1;
+      capture = ring_edge + 3;
+      fork
+        begin
+          #(start + RING_PERIOD + 100 - CLK_PERIOD - $time);
+          @(posedge clk);
+          #1;
+          range_error = kinds[0];
+          pad_error   = kinds[1];
+          @(posedge clk);
+          #1;
+          range_error = 1'b0;
+          pad_error   = 1'b0;
+        end
+        begin
+          #(start + 2 * RING_PERIOD + 1 - $time);
+          void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, raise_value())));
+        end
+      join
+      wait_ring(3);
+
+      if (raise_time != edge_time[slot(capture)] || raise_errors != kinds) begin
+        fail($sformatf("raise at edge %0d met error edges %b, set up for %b", capture, raise_errors, kinds));
+      end
+      if (seen_data[slot(capture)] != make_word(1'b1, 1'b1, 5'd0, REG_CONTROL, 32'd1)) begin
+        fail($sformatf("raise meeting an error returned %h", seen_data[slot(capture)]));
+      end
+      wait_ring(12);
+      expect_errors({kinds, 1'b0}, $sformatf("error edges %b in the raise's cycle, %b before it", kinds, earlier));
+    end
+  endtask
+
+  // A leaf error at a random distance from the raise. An earlier pulse
+  // of the same kinds can hold the toggle off for up to 16 clk cycles.
+  task automatic test_raise_window(input int rounds);
+    logic [1:0]  kinds;
+    logic [1:0]  shown;
+    logic        held;
+    logic [31:0] result;
+    int          spacing;
+    int          distance;
+    int          capture;
+    int          status_capture;
+    int          edges_before;
+    int          kept [int];
+    int          cleared [int];
+    longint      start;
+    longint      transfer;
+    longint      before_raise;
+    string       line;
+
+    $display("test raise against errors before, inside and after the window");
+    for (int round = 0; round < rounds; round++) begin
+      kinds        = 2'($urandom_range(3, 1));
+      held         = 1'($urandom_range(1, 0));
+      spacing      = held ? $urandom_range(16, 1) : 1;
+      before_raise = longint'($urandom_range(16 * RING_PERIOD, 0)) - 3 * RING_PERIOD;
+      job_idle();
+
+      // The raise is captured at edge k+17, the leaf taken before_raise
+      // ahead of that edge
+      @(posedge ring_clk);
+      #1;
+      start   = $time - 1;
+      capture = ring_edge + 17;
+      fork
+        begin
+          #(start + 17 * RING_PERIOD - before_raise - (spacing - 1) * CLK_PERIOD - $time);
+          for (int index = 0; index <= spacing; index++) begin
+            @(posedge clk);
+            if (index == spacing - 1) begin
+              transfer = $time;
+            end
+            #1;
+            range_error = kinds[0] & ((held && index == 0) || index == spacing);
+            pad_error   = kinds[1] & ((held && index == 0) || index == spacing);
+          end
+          @(posedge clk);
+          #1;
+          range_error = 1'b0;
+          pad_error   = 1'b0;
+        end
+        begin
+          #(start + 16 * RING_PERIOD + 1 - $time);
+          void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, raise_value())));
+        end
+      join
+      wait_ring(14);
+
+      // Ring edges after the transfer, up to the one that captured the raise
+      edges_before = capture;
+      while (edge_time[slot(edges_before)] > transfer) begin
+        edges_before--;
+      end
+      distance = capture - edges_before;
+
+      access(1'b0, REG_STATUS, '0, result, status_capture);
+      shown = result[18:17];
+      if (distance >= RAISE_WINDOW && shown != 2'b00) begin
+        fail($sformatf("error %b of a leaf %0d ring edges before the raise kept", shown, distance));
+      end else if (distance <= RAISE_KEPT && shown != kinds) begin
+        fail($sformatf("error %b of a leaf %0d ring edges before the raise shows %b", kinds, distance, shown));
+      end else if (shown != 2'b00 && shown != kinds) begin
+        fail($sformatf("error %b inside the window shows %b", kinds, shown));
+      end
+      if (shown == 2'b00) begin
+        cleared[distance] = cleared.exists(distance) ? cleared[distance] + 1 : 1;
+      end else begin
+        kept[distance] = kept.exists(distance) ? kept[distance] + 1 : 1;
+      end
+    end
+
+    line = "  kept/cleared by ring edges from leaf to raise:";
+    for (int edges = -3; edges <= 16; edges++) begin
+      if (kept.exists(edges) || cleared.exists(edges)) begin
+        line = {line, $sformatf(" %0d:%0d/%0d", edges, kept.exists(edges) ? kept[edges] : 0,
+                                cleared.exists(edges) ? cleared[edges] : 0)};
+      end
+    end
+    $display("%s", line);
+  endtask
+
+  // Writes that do not raise RUN
+  task automatic test_no_raise();
+    logic [31:0] result;
+
+    $display("test CONTROL writes that clear nothing");
+    for (int round = 0; round < 8; round++) begin
+      job_idle();
+      raise("raise before a job");
+      pulse(2'b11);
+      wait_ring(12);
+
+      write_register(REG_CONTROL, raise_value(), result);
+      if (result != 32'd1) begin
+        fail($sformatf("write of 1 under RUN returned %h", result));
+      end
+      expect_errors(3'b110, "errors after a write of 1 while RUN is 1");
+
+      write_register(REG_CONTROL, {31'($urandom), 1'b0}, result);
+      if (result != 32'd0) begin
+        fail($sformatf("write of 0 returned %h", result));
+      end
+      expect_errors(3'b110, "errors after a write of 0 while RUN is 1");
+      write_register(REG_CONTROL, 32'd0, result);
+      expect_errors(3'b110, "errors after a write of 0 while RUN is 0");
+
+      raise("raise after writes of 0");
+      expect_errors(3'b000, "errors after the raise that followed writes of 0");
+    end
+  endtask
+
+  // A rejected CONFIG write right before the raise stays visible
+  task automatic test_raise_keeps_config_error();
+    logic [31:0] result;
+    logic [3:0]  size;
+    int          capture;
+
+    $display("test rejected CONFIG then raise");
+    for (int round = 0; round < 8; round++) begin
+      size = 4'($urandom_range(7, 1));
+      job_idle();
+      write_register(REG_CONFIG, {28'd0, size}, result);
+      pulse(2'b11);
+      wait_ring(12);
+
+      // Rejected value, raise and STATUS read back to back
+      @(posedge ring_clk);
+      #1;
+      capture = ring_edge + 1;
+      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONFIG, 32'($urandom_range(1, 0) * 9))));
+      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, raise_value())));
+      void'(push(make_word(1'b0, 1'b0, 5'd0, REG_STATUS, '0)));
+      wait (send_queue.size() == 0);
+      wait_ring(3);
+      if (seen_data[slot(capture)][31:0] != {28'd0, size}) begin
+        fail($sformatf("rejected CONFIG returned %h", seen_data[slot(capture)][31:0]));
+      end
+      if (seen_data[slot(capture + 1)][31:0] != 32'd1) begin
+        fail($sformatf("raise after a rejected CONFIG returned %h", seen_data[slot(capture + 1)][31:0]));
+      end
+      if (seen_data[slot(capture + 2)][18:16] != 3'b001) begin
+        fail($sformatf("errors %b right after a rejected CONFIG and a raise", seen_data[slot(capture + 2)][18:16]));
+      end
+
+      // Rejected under RUN, then RUN low and raised again
+      pulse(2'b11);
+      wait_ring(12);
+      write_register(REG_STATUS, 32'h0001_0000, result);
+      write_register(REG_CONFIG, {28'd0, size + 4'd1}, result);
+      write_register(REG_CONTROL, 32'd0, result);
+      raise("raise after a CONFIG rejected under RUN");
+      expect_errors(3'b001, "errors after a CONFIG rejected under RUN and a raise");
+    end
+    write_register(REG_CONTROL, 32'd0, result);
+    write_register(REG_CONFIG, 32'd8, result);
+  endtask
+
+  // Resets around a raise. The node has no core reset, so a core reset
+  // alone leaves RUN at 1 and the restart is no raise.
+  task automatic test_raise_resets();
+    logic [31:0] result;
+    int          rise_edge;
+
+    $display("test resets around a raise");
+    for (int round = 0; round < 8; round++) begin
+
+      // Ring reset during a job, errors after it, then the raise
+      job_idle();
+      raise("raise before a ring reset");
+      pulse(2'b11);
+      wait_ring(12);
+      @(negedge ring_clk);
+      #(offset());
+      ring_rst_n = 1'b0;
+      #(4 * RING_PERIOD);
+      ring_rst_n = 1'b1;
+      model_reset();
+      wait_ring(4);
+      expect_register(REG_CONTROL, 32'hffff_ffff, 32'd0, "RUN after a ring reset");
+      expect_errors(3'b000, "errors after a ring reset");
+      pulse(2'($urandom_range(3, 1)));
+      wait_ring(12);
+      raise("raise after a ring reset");
+      expect_errors(3'b000, "errors after a ring reset and a raise");
+
+      // Raise as the first word after a ring reset, an error after it
+      job_idle();
+      pulse(2'b11);
+      wait_ring(12);
+      @(negedge ring_clk);
+      #(offset());
+      ring_rst_n = 1'b0;
+      #(4 * RING_PERIOD);
+      rise_edge  = ring_edge;
+      ring_rst_n = 1'b1;
+      model_reset();
+      @(posedge ring_clk);
+      #1;
+      void'(push(make_word(1'b0, 1'b0, 5'd0, REG_STATUS, '0)));
+      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, raise_value())));
+      wait (send_queue.size() == 0);
+      wait_ring(4);
+      if (seen_valid[slot(rise_edge + 2)]) begin
+        fail("a word at the second edge after the rise was taken");
+      end
+      if (seen_data[slot(rise_edge + 3)] != make_word(1'b1, 1'b1, 5'd0, REG_CONTROL, 32'd1)) begin
+        fail($sformatf("raise at the third edge after the rise gave %h", seen_data[slot(rise_edge + 3)]));
+      end
+      pulse(2'b01);
+      wait_ring(12);
+      expect_errors(3'b010, "error after a raise that followed a ring reset");
+
+      // Core reset alone: RUN stays 1 and only a write of 1 to the
+      // error bits clears them
+      write_register(REG_STATUS, 32'h0006_0000, result);
+      pulse(2'b11);
+      wait_ring(12);
+      repeat (16) @(negedge clk);
+      write_register(REG_CONTROL, raise_value(), result);
+      expect_errors(3'b110, "errors after a restart that followed a core reset");
+      write_register(REG_STATUS, 32'h0006_0000, result);
+      expect_errors(3'b000, "errors after a write of 1 that followed a core reset");
+    end
+    job_idle();
+  endtask
+
+  task automatic test_job_start();
+    test_raise_clears();
+    test_raise_meets_error();
+    test_raise_window(400);
+    test_no_raise();
+    test_raise_keeps_config_error();
+    test_raise_resets();
+    $display("  %0d raises, %0d met by an error edge", raises, raises_met);
+  endtask
+
+  // ====================================================================
   // Test: ring reset alone
   // ====================================================================
 
@@ -1017,6 +1410,7 @@
     test_errors();
     test_error_holdoff();
     test_clear_collisions();
+    test_job_start();
     test_ring_reset(40);
     test_first_access();
     test_subtrees();
