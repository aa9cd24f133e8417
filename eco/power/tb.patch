diff -ruN a/tb/corregidor_mhe_tb.sv b/tb/corregidor_mhe_tb.sv
--- a/tb/corregidor_mhe_tb.sv	2026-12-26 21:50:19.871097510 +0000
+++ b/tb/corregidor_mhe_tb.sv	2026-12-26 21:54:46.125008829 +0000
@@ -40,6 +40,9 @@
   localparam int RAISE_LEAD  = 12;
   localparam int RAISE_TRAIL = 16;
 
+  // Quiet clk cycles in each idle state at the end of a run
+  localparam int IDLE_CYCLES = 200;
+
   localparam int RNG_TEST   = 0;
   localparam int RNG_SOURCE = 1;
   localparam int RNG_SINK   = 2;
@@ -1036,7 +1039,7 @@
     $display("run %s: reference agrees with %0d known answers", test_name, count);
   endtask
 
-  // Quiet ports, then the registers against everything seen
+  // Quiet ports, the registers against everything seen, then both idle states
   task automatic end_checks();
     logic [31:0] value;
     int          sure_count;
@@ -1055,6 +1058,70 @@
       fail($sformatf("STATUS.SUBTREES %0d at the end, %0d roots since the ring reset", value[15:0], sure_count));
     $display("run %s: %0d leaves, %0d roots checked, STATUS %h", test_name, leaves_accepted, roots_checked, value);
     $display("run %s: %0d CONFIG words returned while RUN=1", test_name, run_config_words);
+    idle_states();
+  endtask
+
+  // Quiet clk cycles, with din_ready as RUN leaves it at a subtree boundary
+  task automatic idle_wait(bit run);
+    repeat (IDLE_CYCLES) begin
+      clk_cycles(1);
+      if (din_ready !== run) begin
+        fail($sformatf("din_ready %b in an idle state with RUN at %b", din_ready, run));
+        return;
+      end
+    end
+  endtask
+
+  // The design checks its clock gates in both states. Every port stays
+  // quiet in them, apart from the one ring word that clears RUN.
+  task automatic idle_states();
+    logic [40:0] word;
+    longint      last_root;
+    longint      start;
+    longint      write_edge;
+    longint      write_cycle;
+    realtime     write_ns;
+    int          tag;
+
+    if (source_queue.size() > 0 || din_valid === 1'b1 || subtree_leaves.size() > 0 || expected_roots.size() > 0 ||
+        ring_tx.size() > 0 || ring_poll || rst_n !== 1'b1 || ring_rst_n !== 1'b1 || test_mode !== 1'b0) begin
+      fail("bench: leaves, roots, ring words or a reset left over at the idle states");
+      return;
+    end
+    sink_mode = SINK_READY;
+    if (!reg_run) begin
+      set_run(1'b1);
+      $display("run %s: RUN raised for the idle states", test_name);
+    end
+    last_root = (root_cycle.size() > 0) ? root_cycle[root_cycle.size() - 1] : 0;
+
+    // RUN at 1, waiting for leaves
+    start = cycle;
+    idle_wait(1'b1);
+    if (failed)
+      return;
+    $display("run %s: idle with RUN at 1 for %0d clk cycles, %0d to %0d after the last root",
+             test_name, IDLE_CYCLES, start - last_root, cycle - last_root);
+
+    // RUN cleared at a known ring_clk edge
+    ring_cycles(1);
+    write_edge = ring_edge + 3;
+    write_ns   = ring_edge_time(write_edge);
+    tag        = ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd0}, write_edge);
+    #(write_ns + 0.1 - $realtime);
+    write_cycle = cycle;
+    ring_wait(tag, word);
+    if (failed)
+      return;
+
+    // RUN at 0, once it has crossed
+    #(write_ns + CROSS_NS - $realtime);
+    start = cycle;
+    idle_wait(1'b0);
+    if (failed)
+      return;
+    $display("run %s: idle with RUN at 0 for %0d clk cycles, %0d to %0d after the CONTROL write (%0d after the last root)",
+             test_name, IDLE_CYCLES, start - write_cycle, cycle - write_cycle, write_cycle - last_root);
   endtask
 
   // ====================================================================
