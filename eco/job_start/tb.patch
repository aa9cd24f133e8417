diff -ru a/tb/corregidor_mhe_tb.sv b/tb/corregidor_mhe_tb.sv
--- a/tb/corregidor_mhe_tb.sv	2026-12-26 16:00:05.541214769 +0000
+++ b/tb/corregidor_mhe_tb.sv	2026-12-26 16:12:36.980819474 +0000
@@ -22,17 +22,24 @@
   // Longest time an event takes to show on the far side of a crossing
   localparam real CROSS_NS          = 60.0;
 
+  // An element error is in STATUS within this time of its transfer
+  localparam real ERROR_LATENCY_NS  = 8.0 * RING_PERIOD_NS;
+
   localparam logic [1:0]  REG_CONTROL = 2'd0;
   localparam logic [1:0]  REG_CONFIG  = 2'd1;
   localparam logic [1:0]  REG_STATUS  = 2'd2;
   localparam logic [1:0]  REG_INFO    = 2'd3;
-  localparam logic [15:0] VERSION     = 16'h0101;
+  localparam logic [15:0] VERSION     = 16'h0102;
 
   localparam int STATUS_CONFIG_ERROR = 16;
   localparam int STATUS_RANGE_ERROR  = 17;
   localparam int STATUS_PAD_ERROR    = 18;
   localparam int STATUS_BUSY         = 31;
 
+  // Ring words either side of a raise in the job-start sweep
+  localparam int RAISE_LEAD  = 12;
+  localparam int RAISE_TRAIL = 16;
+
   localparam int RNG_TEST   = 0;
   localparam int RNG_SOURCE = 1;
   localparam int RNG_SINK   = 2;
@@ -167,6 +174,7 @@
   realtime         pad_event_ns   [$];
   realtime         outstanding_since_ns = -1.0;
   realtime         run_low_since_ns     = 0.0;
+  realtime         last_leaf_ns         = -1.0;
 
   // ring side
   ring_item_t      ring_tx [$];
@@ -203,6 +211,9 @@
   logic [31:0]     run_config         = 32'd8;
   int              run_config_words   = 0;
 
+  // job-start sweep outcomes by words before the raise, window region, kept
+  int              raise_outcomes [2][4][2];
+
   // ====================================================================
   // Random numbers and failure
   // ====================================================================
@@ -276,6 +287,7 @@
     if (verbose)
       $display("%0.3f ns: leaf %0d %h", $realtime, leaves_accepted, word);
     subtree_leaves.push_back(canonical(word));
+    last_leaf_ns = $realtime;
     fill_count++;
     leaves_accepted++;
 
@@ -513,8 +525,13 @@
         if (write) begin
           was_running = reg_run;
           reg_run     = data[0];
-          if (!was_running && reg_run)
-            next_log2 = reg_config;
+          if (!was_running && reg_run) begin
+            next_log2         = reg_config;
+            range_clear_lo_ns = $realtime;
+            range_clear_hi_ns = $realtime;
+            pad_clear_lo_ns   = $realtime;
+            pad_clear_hi_ns   = $realtime;
+          end
           if (was_running && !reg_run)
             run_fell();
         end
@@ -707,6 +724,13 @@
     #0.5;
   endtask
 
+  // ring_clk edges after from_ns, up to and including the edge at to_ns
+  function automatic int edges_between(realtime from_ns, realtime to_ns);
+    if (from_ns >= to_ns)
+      return 0;
+    return int'($ceil((to_ns - from_ns) / RING_PERIOD_NS));
+  endfunction
+
   // Time of a future ring_clk edge by its number
   function automatic realtime ring_edge_time(longint edge_number);
     return ring_edge_ns + real'(edge_number - ring_edge) * RING_PERIOD_NS;
@@ -777,6 +801,15 @@
     #(CROSS_NS);
   endtask
 
+  // Exact error bits, where the run knows every offending leaf
+  task automatic expect_errors(logic [2:0] expected, string after);
+    logic [31:0] value;
+    ring_read(REG_STATUS, value);
+    if (value[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR] !== expected)
+      fail($sformatf("STATUS[18:16] read as %b after %s, expected %b",
+                     value[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR], after, expected));
+  endtask
+
   // ====================================================================
   // Resets
   // ====================================================================
@@ -1353,6 +1386,15 @@
     ring_read(REG_STATUS, value);
     if (value[18:16] !== 3'b110)
       fail($sformatf("STATUS %h after errors in traffic", value));
+
+    // only a raise clears them, and never CONFIG_ERROR
+    ring_access(1'b1, REG_CONFIG, 32'd5, 0, value);
+    ring_write(REG_CONTROL, 32'd1);
+    expect_errors(3'b111, "a write of 1 to CONTROL while RUN is 1");
+    ring_write(REG_CONTROL, 32'd0);
+    expect_errors(3'b111, "a write of 0 to CONTROL while RUN is 1");
+    ring_write(REG_CONTROL, 32'd1);
+    expect_errors(3'b001, "RUN raised");
   endtask
 
   task automatic run_core_reset();
@@ -1588,6 +1630,328 @@
     $display("run %s: %0d STATUS polls", test_name, polls);
   endtask
 
+  // ====================================================================
+  // Job start
+  // ====================================================================
+
+  function automatic digest_t offending_leaf(bit range, bit pad);
+    digest_t leaf;
+    int      position;
+    int      excess;
+    int      pad_bits;
+    leaf     = random_leaf();
+    position = random_below(RNG_DATA, 4);
+    excess   = random_below(RNG_DATA, 1 << 20);
+    pad_bits = 1 + random_below(RNG_DATA, 15);
+    if (range)
+      leaf[31 * position +: 31] = P[30:0] + 31'(excess);
+    if (pad)
+      leaf[127:124] = 4'(pad_bits);
+    return leaf;
+  endfunction
+
+  // One offending leaf, taken inside the open subtree and recorded
+  task automatic take_offending_leaf(bit range, bit pad);
+    source_queue.push_back(offending_leaf(range, pad));
+    wait_source_empty(2000);
+    #(ERROR_LATENCY_NS);
+  endtask
+
+  // One offending leaf near a raise, with a STATUS word in every ring
+  // cycle around it. With clear_each, the words before the raise write 1
+  // to the error bits, so each returns the errors recorded in its own
+  // cycle and an error that the raise should have kept shows in no word.
+  // Otherwise they read, and an earlier error is left for the raise.
+  task automatic raise_trial(bit clear_each, bit range, bit pad, realtime offset_ns);
+    logic [40:0] word;
+    logic [1:0]  shown [$];
+    int          tags [$];
+    int          taken;
+    longint      raise_edge;
+    realtime     raise_ns;
+    realtime     leaf_ns;
+    realtime     first_ns;
+    realtime     eighth_ns;
+    int          edges;
+    int          region;
+    int          first;
+    int          cycles_before;
+    bit          kept;
+    bit          offending;
+    string       mode;
+    string       name;
+    string       what;
+
+    ring_write(REG_CONTROL, 32'd0);
+    ring_cycles(1);
+    raise_edge = ring_edge + 3 + RAISE_LEAD;
+    raise_ns   = ring_edge_time(raise_edge);
+    for (longint e = raise_edge - RAISE_LEAD; e <= raise_edge + RAISE_TRAIL; e++) begin
+      if (e == raise_edge)
+        word = {1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1};
+      else if (e < raise_edge && (clear_each || e == raise_edge - RAISE_LEAD))
+        word = {1'b0, 1'b1, 5'd0, REG_STATUS, 32'h0006_0000};
+      else
+        word = {1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0};
+      tags.push_back(ring_send(word, e));
+    end
+
+    // the source drives a pushed leaf at the next clk edge
+    taken = leaves_accepted;
+    #(raise_ns + offset_ns - 1.5 * clk_period_ns - $realtime);
+    source_queue.push_back(offending_leaf(range, pad));
+    wait_source_empty(200);
+    leaf_ns = last_leaf_ns;
+    if (leaves_accepted != taken + 1)
+      fail($sformatf("bench: %0d leaves taken in a raise trial", leaves_accepted - taken));
+
+    foreach (tags[i]) begin
+      ring_wait(tags[i], word);
+      shown.push_back(word[STATUS_PAD_ERROR:STATUS_RANGE_ERROR]);
+    end
+    if (failed)
+      return;
+
+    // Window regions by the ring_clk edges from the transfer up to the one
+    // that registers the raise. A leaf within 0.05 ns of an edge takes
+    // the region and the 8th edge that ask less of the design.
+    edges     = edges_between(leaf_ns - 0.05, raise_ns);
+    eighth_ns = raise_ns + RING_PERIOD_NS * ($floor((leaf_ns + 0.05 - raise_ns) / RING_PERIOD_NS) + 8.0);
+    if (edges_between(leaf_ns + 0.05, raise_ns) >= 8)
+      region = 0;
+    else if (edges > 2)
+      region = 1;
+    else if (edges > 0)
+      region = 2;
+    else
+      region = 3;
+
+    if (clear_each)
+      mode = "cleared each cycle";
+    else
+      mode = "read each cycle";
+
+    for (int b = 0; b < 2; b++) begin
+      if (b == 0) begin
+        offending = range;
+        name      = "RANGE_ERROR";
+      end else begin
+        offending = pad;
+        name      = "PAD_ERROR";
+      end
+      what          = $sformatf("STATUS.%s of a leaf %0.3f ns and %0d ring_clk edges before a raise at %0.3f ns (%s)",
+                                name, raise_ns - leaf_ns, edges, raise_ns, mode);
+      first         = -1;
+      cycles_before = 0;
+      kept          = 1'b0;
+      foreach (shown[i])
+        if (i != RAISE_LEAD && shown[i][b] === 1'b1) begin
+          if (first < 0)
+            first = i;
+          if (i < RAISE_LEAD)
+            cycles_before++;
+          else
+            kept = 1'b1;
+        end
+      first_ns = raise_ns + real'(first - RAISE_LEAD) * RING_PERIOD_NS;
+
+      if (!offending) begin
+        if (first >= 0)
+          fail($sformatf("%s shown at ring edge %0d of the raise, with no such fault", what, first - RAISE_LEAD));
+        continue;
+      end
+      if (first < 0 && clear_each)
+        fail($sformatf("%s lost, shown in no word around the raise", what));
+      else if (first < 0 && eighth_ns < raise_ns - 0.05)
+        fail($sformatf("%s not shown by a read at the 8th ring_clk edge after the leaf", what));
+      else if (first >= 0 && first_ns > eighth_ns + 0.05)
+        fail($sformatf("%s first shown at ring edge %0d, after the 8th ring_clk edge after the leaf", what,
+                       first - RAISE_LEAD));
+      else if (cycles_before > 0 && kept)
+        fail($sformatf("%s shown at ring edge %0d and still set after the raise", what, first - RAISE_LEAD));
+      else if (region == 0 && kept)
+        fail($sformatf("%s kept by the raise", what));
+      else if (region >= 2 && !kept)
+        fail($sformatf("%s cleared by the raise", what));
+      else if (clear_each && cycles_before > 1)
+        fail($sformatf("%s recorded in %0d ring cycles", what, cycles_before));
+      else begin
+        for (int i = first + 1; i < shown.size(); i++)
+          if (i != RAISE_LEAD && (i < RAISE_LEAD ? !clear_each : kept) && shown[i][b] !== 1'b1)
+            fail($sformatf("%s set at ring edge %0d and clear at edge %0d", what, first - RAISE_LEAD,
+                           i - RAISE_LEAD));
+        raise_outcomes[clear_each][region][kept]++;
+      end
+    end
+    if (verbose)
+      $display("%0.3f ns: raise trial, leaf at %0.3f ns, words %p", $realtime, leaf_ns - raise_ns, shown);
+  endtask
+
+  task automatic run_job_start();
+    logic [31:0] value;
+    logic [40:0] word;
+    longint      edge_number;
+    realtime     start_ns;
+    realtime     offset_ns;
+    int          tag;
+    int          step;
+    string       mode;
+
+    ring_read(REG_INFO, value);
+    if (value[31:16] !== 16'h0102)
+      fail($sformatf("INFO.VERSION reads %h", value[31:16]));
+
+    // one 256-leaf subtree stays open, so leaves are taken with RUN at 0
+    set_size(8);
+    sink_mode           = SINK_READY;
+    source_gap_permille = 0;
+    push_leaves(1);
+    wait_source_empty(2000);
+
+    // writes of CONTROL that are not a raise clear nothing
+    take_offending_leaf(1'b1, 1'b0);
+    take_offending_leaf(1'b0, 1'b1);
+    ring_access(1'b1, REG_CONFIG, 32'd3, 0, value);
+    expect_errors(3'b111, "offending leaves and a rejected CONFIG write");
+    ring_write(REG_CONTROL, 32'd1);
+    expect_errors(3'b111, "a write of 1 while RUN is 1");
+    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
+    expect_errors(3'b111, "a write of FFFFFFFF while RUN is 1");
+    ring_write(REG_CONTROL, 32'd0);
+    expect_errors(3'b111, "a write of 0 while RUN is 1");
+    ring_write(REG_CONTROL, 32'd0);
+    expect_errors(3'b111, "a write of 0 while RUN is 0");
+    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
+    expect_errors(3'b111, "a write of FFFFFFFE while RUN is 0");
+    tag = ring_send({1'b0, 1'b1, 5'd1, REG_CONTROL, 32'd1}, 0);
+    ring_wait(tag, word);
+    tag = ring_send({1'b1, 1'b1, 5'd0, REG_CONTROL, 32'd1}, 0);
+    ring_wait(tag, word);
+    expect_errors(3'b111, "writes of 1 to CONTROL for another node and already done");
+
+    // the raise clears both element errors and keeps CONFIG_ERROR
+    ring_write(REG_CONTROL, 32'h8000_0001);
+    expect_errors(3'b001, "a raise");
+    ring_write(REG_STATUS, 32'h0001_0000);
+
+    // a CONFIG write rejected in the ring cycle before the raise
+    take_offending_leaf(1'b1, 1'b1);
+    ring_write(REG_CONTROL, 32'd0);
+    expect_errors(3'b110, "an offending leaf");
+    ring_cycles(1);
+    edge_number = ring_edge + 3;
+    void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONFIG, 32'd9}, edge_number));
+    void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number + 1));
+    tag = ring_send({1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0}, edge_number + 2);
+    ring_wait(tag, word);
+    if (word[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR] !== 3'b001)
+      fail($sformatf("STATUS %h in the ring cycle after a rejected CONFIG write and a raise", word[31:0]));
+    ring_rx.delete();
+    ring_write(REG_STATUS, 32'h0001_0000);
+
+    // a raise and a write of 1 to the error bits in consecutive cycles
+    for (int order = 0; order < 2; order++) begin
+      take_offending_leaf(1'b1, 1'b1);
+      ring_write(REG_CONTROL, 32'd0);
+      ring_cycles(1);
+      edge_number = ring_edge + 3;
+      if (order == 0) begin
+        void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number));
+        void'(ring_send({1'b0, 1'b1, 5'd0, REG_STATUS, 32'h0006_0000}, edge_number + 1));
+      end else begin
+        void'(ring_send({1'b0, 1'b1, 5'd0, REG_STATUS, 32'h0006_0000}, edge_number));
+        void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number + 1));
+      end
+      tag = ring_send({1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0}, edge_number + 2);
+      ring_wait(tag, word);
+      if (word[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR] !== 3'b000)
+        fail($sformatf("STATUS %h after a raise and a write of 1 to the error bits, %s first", word[31:0],
+                       (order == 0) ? "raise" : "write"));
+      ring_rx.delete();
+    end
+
+    // offending leaves before, inside and after the window of a raise
+    for (int clear_each = 1; clear_each >= 0 && !failed; clear_each--) begin
+      if (clear_each != 0)
+        mode = "cleared";
+      else
+        mode = "read";
+      step      = 0;
+      offset_ns = -(RAISE_LEAD - 1) * RING_PERIOD_NS;
+      while (offset_ns < 3.0 * RING_PERIOD_NS && !failed) begin
+        raise_trial(clear_each[0], step % 3 != 1, step % 3 != 0, offset_ns);
+        offset_ns += clk_period_ns;
+        step++;
+      end
+      $display("run %s: %0d raises, errors %s each cycle, cleared/kept by edges 8+ %0d/%0d, 3-7 %0d/%0d, 1-2 %0d/%0d, 0 %0d/%0d",
+               test_name, step, mode,
+               raise_outcomes[clear_each][0][0], raise_outcomes[clear_each][0][1],
+               raise_outcomes[clear_each][1][0], raise_outcomes[clear_each][1][1],
+               raise_outcomes[clear_each][2][0], raise_outcomes[clear_each][2][1],
+               raise_outcomes[clear_each][3][0], raise_outcomes[clear_each][3][1]);
+      if (!failed && (raise_outcomes[clear_each][0][0] == 0 || raise_outcomes[clear_each][2][1] == 0 ||
+                      raise_outcomes[clear_each][3][1] == 0))
+        fail("bench: the raises missed a region of the window");
+    end
+
+    // a ring reset with RUN at 1, then a raise from the reset state
+    take_offending_leaf(1'b1, 1'b1);
+    ring_access(1'b1, REG_CONFIG, 32'd2, 0, value);
+    expect_errors(3'b111, "an offending leaf and a rejected CONFIG write");
+    ring_reset_at($realtime + 1.0);
+    ring_cycles(4);
+    expect_errors(3'b000, "a ring reset");
+    take_offending_leaf(1'b1, 1'b0);
+    expect_errors(3'b010, "an out-of-range leaf after a ring reset");
+    ring_write(REG_CONTROL, 32'd0);
+    expect_errors(3'b010, "a write of 0 after a ring reset");
+    ring_write(REG_CONTROL, 32'd1);
+    expect_errors(3'b000, "the first raise after a ring reset");
+
+    // a raise as the first word taken after a ring reset
+    take_offending_leaf(1'b0, 1'b1);
+    ring_cycles(1);
+    edge_number = ring_edge;
+    start_ns = ring_edge_ns + 0.3 * RING_PERIOD_NS + real'(random_below(RNG_TEST, 1600)) / 1000.0;
+    void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number + 7));
+    tag = ring_send({1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0}, edge_number + 8);
+    ring_reset_at(start_ns);
+    ring_wait(tag, word);
+    if (word[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR] !== 3'b000)
+      fail($sformatf("STATUS %h after a ring reset and a raise", word[31:0]));
+    ring_rx.delete();
+    if (!reg_run)
+      fail("bench: the raise after the ring reset was not taken");
+    take_offending_leaf(1'b0, 1'b1);
+    expect_errors(3'b100, "a leaf with pad bits after a raise");
+
+    // a core reset alone keeps RUN and the errors, so there is no raise
+    take_offending_leaf(1'b1, 1'b0);
+    core_reset_at($realtime + 0.3);
+    clk_cycles(16);
+    expect_errors(3'b110, "a core reset");
+    ring_write(REG_CONTROL, 32'd1);
+    expect_errors(3'b110, "a write of 1 after a core reset");
+
+    // a raise inside a core reset
+    ring_write(REG_CONTROL, 32'd0);
+    ring_write(REG_CONFIG, 32'd1);
+    ring_cycles(1);
+    edge_number = ring_edge + 3;
+    void'(ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number));
+    tag = ring_send({1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0}, edge_number + 1);
+    core_reset_at(ring_edge_time(edge_number) - 0.5 * CORE_RESET_CYCLES * clk_period_ns);
+    ring_wait(tag, word);
+    if (word[STATUS_PAD_ERROR:STATUS_CONFIG_ERROR] !== 3'b000)
+      fail($sformatf("STATUS %h after a raise inside a core reset", word[31:0]));
+    ring_rx.delete();
+    source_queue.push_back(offending_leaf(1'b1, 1'b0));
+    push_leaves(1);
+    wait_roots(100000, "2-leaf subtree after a core reset");
+    #(ERROR_LATENCY_NS);
+    expect_errors(3'b010, "an out-of-range leaf after a raise inside a core reset");
+  endtask
+
   task automatic run_four_state();
     set_size(1);
     sink_mode = SINK_READY;
@@ -1641,6 +2005,7 @@
       "sizes":       watchdog_ns = 1.0e6;
       "drain":       watchdog_ns = 1.1e6;
       "reset_sweep": watchdog_ns = 8.0e5;
+      "job_start":   watchdog_ns = 1.0e5;
       default:       watchdog_ns = 3.0e5;
     endcase
     fork
@@ -1664,6 +2029,7 @@
       "ring_reset":   run_ring_reset();
       "reset_sweep":  run_reset_sweep();
       "status_poll":  run_status_poll();
+      "job_start":    run_job_start();
       "four_state":   run_four_state();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
