--- a/tb/corregidor_mhe_tb.sv
+++ b/tb/corregidor_mhe_tb.sv
@@ -159,6 +159,8 @@
   int              sink_ready_percent = 100;
   longint          progress_cycle     = 0;
   longint          stall_limit        = 400000;
+  bit              source_alternate   = 1'b0;
+  int              source_parity      = 0;
 
   // core as the bench expects it
   digest_t         subtree_leaves [$];
@@ -416,6 +418,16 @@
       end
     end
 
+    // Offers at edges of one parity only, whatever din_ready does, until
+    // a leaf is taken. The source above then holds the next one.
+    if (source_alternate && din_take) begin
+      source_alternate = 1'b0;
+    end else if (source_alternate) begin
+      din_valid <= (source_queue.size() > 0) && ((cycle + 1) % 2 == source_parity);
+      if (source_queue.size() > 0)
+        din_data <= source_queue[0];
+    end
+
     // root sink
     case (sink_mode)
       SINK_READY:  dout_ready <= 1'b1;
@@ -2027,6 +2039,147 @@
   endtask
 
   // ====================================================================
+  // Closing leaf
+  // ====================================================================
+
+  // Clk cycles after the last transfer by which the port has written
+  // every leaf it took, a wait of up to 3 cycles behind hash reads included
+  localparam int CLOSING_SETTLE = 16;
+
+  // Clk cycles for which the leaf after the closing one is held on din
+  localparam int CLOSING_HOLD = 200;
+
+  bit    closing_armed = 1'b0;
+  bit    closing_taken = 1'b0;
+  int    closing_edges = 0;
+  string closing_case  = "";
+
+  // With the loading fill open and the port empty, none of the cases in
+  // which din_ready may be low applies, so din_ready must be 1 at every
+  // edge of the wait and the closing leaf is taken at its first offer.
+  always @(posedge clk) begin : closing_watch
+    if (closing_armed && !closing_taken) begin
+      closing_edges++;
+      if (din_valid === 1'b1 && din_ready === 1'b1)
+        closing_taken = 1'b1;
+      else if (din_valid === 1'b1)
+        fail($sformatf("%s: the closing leaf offered at clk edge %0d of its wait was not taken, din_ready %b with the loading fill open",
+                       closing_case, closing_edges, din_ready));
+      else if (din_ready !== 1'b1)
+        fail($sformatf("%s: din_ready %b at clk edge %0d of the wait for the closing leaf, with the loading fill open",
+                       closing_case, din_ready, closing_edges));
+    end
+  end
+
+  // The closing leaf at every second edge, then the next leaf at every
+  // edge, which must wait since the fill has closed. The next leaf is
+  // withdrawn by dropping din_valid.
+  task automatic closing_trial(int parity, string what);
+    longint start;
+    int     taken;
+
+    while ($realtime - last_leaf_ns < CLOSING_SETTLE * clk_period_ns)
+      clk_cycles(1);
+    closing_case     = what;
+    closing_taken    = 1'b0;
+    closing_edges    = 0;
+    source_parity    = parity;
+    push_leaves(2);
+    source_alternate = 1'b1;
+    closing_armed    = 1'b1;
+    start            = cycle;
+    while (!closing_taken && !failed && cycle - start < 16)
+      clk_cycles(1);
+    closing_armed = 1'b0;
+    if (failed)
+      return;
+    if (!closing_taken) begin
+      fail($sformatf("%s: the closing leaf was not taken within 16 clk cycles", what));
+      return;
+    end
+    $display("run %s: %s, closing leaf taken at clk edge %0d of its wait", test_name, what, closing_edges);
+
+    taken = leaves_accepted;
+    clk_cycles(CLOSING_HOLD);
+    source_queue.delete();
+    source_alternate = 1'b1;
+    clk_cycles(2);
+    source_alternate = 1'b0;
+    if (leaves_accepted != taken)
+      fail($sformatf("%s: a leaf beyond the closing leaf was taken with the fill closed", what));
+  endtask
+
+  task automatic expect_not_busy(string what);
+    logic [31:0] value;
+    #(CROSS_NS + 20.0 * clk_period_ns);
+    ring_read(REG_STATUS, value);
+    if (value[STATUS_BUSY] !== 1'b0)
+      fail($sformatf("%s: STATUS.BUSY still 1 after the last root (STATUS %h)", what, value));
+  endtask
+
+  // Each case in both phases of the offers, with 2-leaf subtrees
+  task automatic run_closing_leaf();
+    string phase;
+    string what;
+    int    roots_before;
+
+    source_gap_permille = 0;
+    for (int parity = 0; parity < 2 && !failed; parity++) begin
+      phase = (parity == 0) ? "even" : "odd";
+
+      // RUN falls inside subtree 2 with the other fill slot free
+      what      = $sformatf("RUN fallen, other fill slot free, offers at %s edges", phase);
+      sink_mode = SINK_READY;
+      set_size(1);
+      push_leaves(5);
+      wait_source_empty(2000);
+      ring_write(REG_CONTROL, 32'd0);
+      ring_cycles(3);
+      closing_trial(parity, what);
+      wait_roots(100000, what);
+      expect_not_busy(what);
+
+      // the same with an earlier fill in flight, its roots held on dout
+      what         = $sformatf("RUN fallen, other fill slot in flight, offers at %s edges", phase);
+      sink_mode    = SINK_HOLD;
+      roots_before = roots_checked;
+      set_size(1);
+      push_leaves(8);
+      wait_source_empty(2000);
+      set_run(1'b0);
+      set_run(1'b1);
+      push_leaves(5);
+      wait_source_empty(2000);
+      ring_write(REG_CONTROL, 32'd0);
+      ring_cycles(3);
+      closing_trial(parity, what);
+      if (roots_checked != roots_before)
+        fail($sformatf("%s: bench: a root of the earlier fill left before the closing leaf", what));
+      sink_mode = SINK_READY;
+      wait_roots(100000, what);
+      expect_not_busy(what);
+
+      // RUN at 1, the 256th leaf of a fill with the other slot in flight
+      what         = $sformatf("RUN at 1, 256th leaf, other fill slot in flight, offers at %s edges", phase);
+      sink_mode    = SINK_HOLD;
+      roots_before = roots_checked;
+      set_size(1);
+      push_leaves(2);
+      wait_source_empty(2000);
+      set_run(1'b0);
+      set_run(1'b1);
+      push_leaves(255);
+      wait_source_empty(4000);
+      closing_trial(parity, what);
+      if (roots_checked != roots_before)
+        fail($sformatf("%s: bench: the root of the earlier fill left before the closing leaf", what));
+      sink_mode = SINK_READY;
+      wait_roots(200000, what);
+      expect_not_busy(what);
+    end
+  endtask
+
+  // ====================================================================
   // Main
   // ====================================================================
 
@@ -2073,6 +2226,7 @@
       "drain":       watchdog_ns = 1.1e6;
       "reset_sweep": watchdog_ns = 8.0e5;
       "job_start":   watchdog_ns = 1.0e5;
+      "closing_leaf": watchdog_ns = 5.0e5;
       default:       watchdog_ns = 3.0e5;
     endcase
     fork
@@ -2097,6 +2251,7 @@
       "reset_sweep":  run_reset_sweep();
       "status_poll":  run_status_poll();
       "job_start":    run_job_start();
+      "closing_leaf": run_closing_leaf();
       "four_state":   run_four_state();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
