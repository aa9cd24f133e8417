--- a/tests/unit/io/tb_din.sv
+++ b/tests/unit/io/tb_din.sv
@@ -99,6 +99,11 @@
   logic         traffic       = 1'b0;
   int           burst_left    = 0;
 
+  // Offers set after an edge and driven at the next one
+  logic         offer_mode     = 1'b0;
+  logic         offer_next     = 1'b0;
+  logic         consumer_ready = 1'b1;
+
   // Leaves the core still takes, and the edge of the last change that
   // was not a leaf write
   localparam int NO_LIMIT = 1 << 20;
@@ -258,6 +263,10 @@
       if (din_ready) begin
         burst_left--;
       end
+    end else if (offer_mode) begin
+      din_valid  <= offer_next;
+      din_data   <= random_word();
+      leaf_ready <= consumer_ready;
     end else begin
       din_valid  <= 1'b0;
       leaf_ready <= 1'b1;
@@ -349,6 +358,108 @@
   end
 
   // ====================================================================
+  // Closing leaf
+  // ====================================================================
+
+  int closing_first = 0;
+
+  // The limit allows exactly one leaf beyond the held words. The sender
+  // offers at every second edge from the given phase, whatever din_ready
+  // does, and after the take keeps that pace or offers at every edge.
+  // din_ready is judged from the fourth edge after the limit is set. The
+  // limit register and din_ready take an edge each, and the port is
+  // allowed one more.
+  task automatic closing_leaf(input int held, input logic from_held, input logic stalled, input int phase,
+                              input logic steady);
+    int    taken;
+    int    first_offer;
+    int    taken_edge;
+    string prior;
+    string consumer;
+    string pace;
+    string what;
+
+    prior    = from_held ? "the held count" : "none";
+    consumer = stalled ? "stalled" : "ready";
+    pace     = steady ? ", then every edge" : "";
+    what     = $sformatf("limit %0d from %s, %0d held, consumer %s, offers from edge %0d%s", held + 1, prior, held,
+                         consumer, 5 + phase, pace);
+
+    // empty port without a limit
+    traffic    = 1'b0;
+    burst_left = 0;
+    offer_mode = 1'b0;
+    @(negedge clk);
+    set_limit(NO_LIMIT);
+    wait_port_empty();
+    @(posedge clk);
+
+    // held words in the skid entries
+    consumer_ready = 1'b0;
+    offer_next     = held > 0;
+    offer_mode     = 1'b1;
+    taken          = 0;
+    while (taken < held) begin
+      @(posedge clk);
+      if (din_valid && din_ready) begin
+        taken++;
+      end
+      offer_next = taken < held;
+    end
+    repeat (4) @(posedge clk);
+    if (from_held) begin
+      @(negedge clk);
+      set_limit(held);
+      repeat (6) @(posedge clk);
+      if (din_ready) begin
+        fail($sformatf("din_ready high with a limit of %0d and %0d held", held, held));
+      end
+    end
+    if (expected.size() != held || buffered != (held > 0)) begin
+      fail($sformatf("%0d words held before the closing leaf, expected %0d", expected.size(), held));
+    end
+
+    // one leaf left
+    consumer_ready = !stalled;
+    @(negedge clk);
+    set_limit(held + 1);
+    taken       = 0;
+    taken_edge  = 0;
+    first_offer = 5 + phase;
+    for (int edge_index = 1; edge_index <= first_offer + 40; edge_index++) begin
+      @(posedge clk);
+      if (din_valid && din_ready) begin
+        taken++;
+        if (taken == 1) begin
+          taken_edge = edge_index;
+        end
+      end
+      if (taken == 0 && edge_index >= 4 && !din_ready) begin
+        fail($sformatf("din_ready low at edge %0d before the closing leaf was taken (%s)", edge_index, what));
+      end
+      if (edge_index == first_offer && taken == 0) begin
+        fail($sformatf("closing leaf not taken at its first offer (%s)", what));
+      end
+      offer_next = edge_index + 1 >= first_offer &&
+                   ((taken > 0 && steady) || (edge_index + 1 - first_offer) % 2 == 0);
+    end
+    if (taken != 1) begin
+      fail($sformatf("%0d words taken with one leaf left (%s)", taken, what));
+    end else if (taken_edge != first_offer) begin
+      fail($sformatf("closing leaf taken at edge %0d, first offered at edge %0d (%s)", taken_edge, first_offer, what));
+    end else begin
+      closing_first++;
+    end
+
+    // drain
+    offer_next = 1'b0;
+    offer_mode = 1'b0;
+    wait_port_empty();
+    @(negedge clk);
+    set_limit(NO_LIMIT);
+  endtask
+
+  // ====================================================================
   // Sequence
   // ====================================================================
 
@@ -469,6 +580,13 @@
       core_reset(round % 2 == 0 ? 16 : $urandom_range(40, 16));
     end
 
+    // One leaf left, offered at every second edge
+    $display("test closing leaf");
+    for (int round = 0; round < 32; round++) begin
+      closing_leaf(round[0], round[1], round[2], int'(round[3]), round[4]);
+    end
+    $display("  %0d of 32 closing leaves taken at their first offer", closing_first);
+
     // Drain
     valid_percent = 100;
     ready_percent = 100;
