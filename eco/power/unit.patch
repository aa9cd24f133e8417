diff -ruN a/tests/unit/io/Makefile b/tests/unit/io/Makefile
--- a/tests/unit/io/Makefile	2026-12-27 04:07:29.149876733 +0000
+++ b/tests/unit/io/Makefile	2026-12-27 04:32:13.998005065 +0000
@@ -12,8 +12,10 @@
 
 COMMON := $(ROOT)/rtl/mhe_pkg.sv \
           $(ROOT)/rtl/mhe_reset_sync.sv \
+          $(ROOT)/rtl/mhe_clock_gate.sv \
           $(ROOT)/sim/INVx1_ASAP7_75t_R.sv \
-          $(ROOT)/sim/AOI22xp5_ASAP7_75t_R.sv
+          $(ROOT)/sim/AOI22xp5_ASAP7_75t_R.sv \
+          $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv
 
 tb_din_SOURCES  := $(COMMON) $(ROOT)/rtl/mhe_din.sv tb_din.sv
 tb_dout_SOURCES := $(COMMON) $(ROOT)/rtl/mhe_dout.sv tb_dout.sv
diff -ruN a/tests/unit/io/tb_din.sv b/tests/unit/io/tb_din.sv
--- a/tests/unit/io/tb_din.sv	2026-12-27 04:07:29.149981650 +0000
+++ b/tests/unit/io/tb_din.sv	2026-12-27 04:32:13.998117936 +0000
@@ -64,6 +64,7 @@
     .clk         (clk),
     .rst         (core_rst),
     .port_rst    (port_rst),
+    .scan_en     (1'b0),
     .din_valid   (din_valid),
     .din_data    (din_data),
     .din_ready   (din_ready),
@@ -96,6 +97,7 @@
   int           valid_percent = 70;
   int           ready_percent = 60;
   logic         traffic       = 1'b0;
+  int           burst_left    = 0;
 
   // Leaves the core still takes, and the edge of the last change that
   // was not a leaf write
@@ -247,6 +249,15 @@
       end
       din_valid <= $urandom_range(99, 0) < valid_percent;
       leaf_ready <= $urandom_range(99, 0) < ready_percent;
+    end else if (burst_left > 0) begin
+      if (!din_valid || din_ready) begin
+        din_data <= random_word();
+      end
+      din_valid  <= 1'b1;
+      leaf_ready <= 1'b1;
+      if (din_ready) begin
+        burst_left--;
+      end
     end else begin
       din_valid  <= 1'b0;
       leaf_ready <= 1'b1;
@@ -254,6 +265,33 @@
   end
 
   // ====================================================================
+  // Wake checks
+  // ====================================================================
+
+  // A word that enters the input register while the stage gate is
+  // closed must reach the stage at the next edge
+  int   wakes_closed = 0;
+  int   burst_edges [$];
+  logic burst_record = 1'b0;
+  logic gate_was_open;
+
+  always @(posedge clk) begin
+    if (u_dut.in_valid && !gate_was_open && !core_rst && clk_edge > 4) begin
+      wakes_closed++;
+    end
+    gate_was_open = u_dut.u_gate_stage.enable;
+    if (din_valid && din_ready && burst_record) begin
+      burst_edges.push_back(clk_edge);
+    end
+  end
+
+  task automatic wait_port_empty();
+    while (expected.size() != 0 || buffered || din_valid) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // ====================================================================
   // Reset checks
   // ====================================================================
 
@@ -388,6 +426,40 @@
       repeat ($urandom_range(40, 1)) @(posedge clk);
     end
 
+    // Wake from an empty port: a word at each distance from the cycle the
+    // stage empties, so one lands in the first cycle its gate is closed,
+    // then bursts with a transfer in every cycle from the first
+    $display("test wake");
+    traffic = 1'b0;
+    repeat (4) @(negedge clk);
+    for (int round = 0; round < 96; round++) begin
+      int length;
+      int start_count;
+
+      wait_port_empty();
+      repeat (round % 8) @(negedge clk);
+      length      = round < 32 ? 1 : $urandom_range(16, 2);
+      start_count = accepted;
+      burst_edges.delete();
+      burst_record = 1'b1;
+      burst_left   = length;
+      while (burst_left > 0) begin
+        @(negedge clk);
+      end
+      wait_port_empty();
+      burst_record = 1'b0;
+      if (accepted - start_count != length) begin
+        fail($sformatf("%0d words of a burst of %0d accepted", accepted - start_count, length));
+      end
+      if (burst_edges.size() != length || burst_edges[length - 1] - burst_edges[0] != length - 1) begin
+        fail($sformatf("burst of %0d not taken in consecutive cycles", length));
+      end
+    end
+    if (wakes_closed < 32) begin
+      fail($sformatf("only %0d words arrived with the stage gate closed", wakes_closed));
+    end
+    $display("  %0d words arrived with the stage gate closed", wakes_closed);
+
     // Core resets in the middle of traffic, at the minimum length and longer
     $display("test core reset");
     for (int round = 0; round < 300; round++) begin
diff -ruN a/tests/unit/io/tb_dout.sv b/tests/unit/io/tb_dout.sv
--- a/tests/unit/io/tb_dout.sv	2026-12-27 04:07:29.150107947 +0000
+++ b/tests/unit/io/tb_dout.sv	2026-12-27 04:32:13.998184692 +0000
@@ -60,6 +60,7 @@
     .clk        (clk),
     .rst        (core_rst),
     .port_rst   (port_rst),
+    .scan_en    (1'b0),
     .root_valid (root_valid),
     .root_data  (root_data),
     .dout_valid (dout_valid),
@@ -87,6 +88,7 @@
   int           send_percent  = 50;
   int           ready_percent = 50;
   logic         traffic       = 1'b0;
+  int           burst_left    = 0;
 
   function automatic void fail(input string message);
     errors++;
@@ -163,6 +165,10 @@
     if (traffic && !core_rst && untaken < CAPACITY && $urandom_range(99, 0) < send_percent) begin
       root_valid <= 1'b1;
       root_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
+    end else if (burst_left > 0 && untaken < CAPACITY) begin
+      root_valid <= 1'b1;
+      root_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
+      burst_left--;
     end else begin
       root_valid <= 1'b0;
     end
@@ -170,6 +176,33 @@
   end
 
   // ====================================================================
+  // Wake checks
+  // ====================================================================
+
+  // A root sent while the unit gate is closed must move on at the next
+  // edge, and a burst must leave dout in consecutive cycles
+  int   wakes_closed = 0;
+  int   burst_edges [$];
+  logic burst_record = 1'b0;
+  logic gate_was_open;
+
+  always @(posedge clk) begin
+    if (root_valid && !gate_was_open && !core_rst && clk_edge > 4) begin
+      wakes_closed++;
+    end
+    gate_was_open = u_dut.u_gate_unit.enable;
+    if (dout_valid && dout_ready && burst_record) begin
+      burst_edges.push_back(clk_edge);
+    end
+  end
+
+  task automatic wait_unit_empty();
+    while (expected.size() != 0 || holding || root_valid || root_taken) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // ====================================================================
   // Reset checks
   // ====================================================================
 
@@ -238,6 +271,40 @@
     ready_percent = 100;
     repeat (2000) @(posedge clk);
 
+    // Wake from an empty unit: a root at each distance from the cycle the
+    // unit empties, then three roots back to back taken at full rate
+    $display("test wake");
+    traffic       = 1'b0;
+    ready_percent = 100;
+    for (int round = 0; round < 64; round++) begin
+      int length;
+      int start_count;
+
+      wait_unit_empty();
+      repeat (round % 8) @(negedge clk);
+      length      = round < 32 ? 1 : CAPACITY;
+      start_count = taken;
+      burst_edges.delete();
+      burst_record = 1'b1;
+      burst_left   = length;
+      while (burst_left > 0) begin
+        @(negedge clk);
+      end
+      wait_unit_empty();
+      burst_record = 1'b0;
+      if (taken - start_count != length) begin
+        fail($sformatf("%0d roots of a burst of %0d taken", taken - start_count, length));
+      end
+      if (burst_edges.size() != length || burst_edges[length - 1] - burst_edges[0] != length - 1) begin
+        fail($sformatf("burst of %0d roots not taken in consecutive cycles", length));
+      end
+    end
+    if (wakes_closed < 32) begin
+      fail($sformatf("only %0d roots arrived with the unit gate closed", wakes_closed));
+    end
+    $display("  %0d roots arrived with the unit gate closed", wakes_closed);
+    traffic = 1'b1;
+
     $display("test core reset");
     for (int round = 0; round < 300; round++) begin
       send_percent  = $urandom_range(100, 20);
diff -ruN a/tests/unit/lane/Makefile b/tests/unit/lane/Makefile
--- a/tests/unit/lane/Makefile	2026-12-27 04:07:29.150225998 +0000
+++ b/tests/unit/lane/Makefile	2026-12-27 04:32:13.998560837 +0000
@@ -5,7 +5,7 @@
 ROOT      := $(abspath ../../..)
 BUILD     ?= $(ROOT)/build/lane
 SEEDS     ?= 1 2 3 4
-INDEXES   ?= 0 3
+INDEXES   ?= 0 1 2 3
 FRAMES    ?= 400
 VERILATOR ?= verilator
 PYTHON    ?= python3
@@ -24,7 +24,7 @@
 
 .PHONY: test build clean
 
-# Random frames on two lane indexes, then columns of the reference model on lane 0
+# Random frames on every lane index of the block, then columns of the reference model on lane 0
 test: build
 	@$(PYTHON) gen_lane_vectors.py $(ROOT)/model 64 > $(VECTORS) || { echo "no model vectors"; exit 1; }
 	@passed=0; failed=0; \
diff -ruN a/tests/unit/lane/tb_mhe_lane.sv b/tests/unit/lane/tb_mhe_lane.sv
--- a/tests/unit/lane/tb_mhe_lane.sv	2026-12-27 04:07:29.150335433 +0000
+++ b/tests/unit/lane/tb_mhe_lane.sv	2026-12-27 04:32:13.998307662 +0000
@@ -18,6 +18,7 @@
   localparam int              BOUNDARY = LANE_OFFSET * INDEX;
   localparam int              RESET_CYCLES = 16;
   localparam int              LAST_WRITE   = CTX_WR_FIRST + SLOTS - 1;
+  localparam int              WAKE_ROUNDS  = 16;
 
   // ====================================================================
   // Reference arithmetic
@@ -226,6 +227,14 @@
   int     reset_offset;
   int     drain_left;
 
+  // After the frames, starts at each distance from the cycle the lane
+  // goes idle, the first one in the cycle its gate can first be closed.
+  // Every other wake runs both hashes, a read in every cycle of the burst.
+  logic   wake_phase = 1'b0;
+  int     wake_round = 0;
+  int     idle_cycles = 0;
+  logic   last_group = 1'b1;
+
   task automatic check_cycle();
     if (ctx_rd_en !== 1'b0) begin
       if (!expect_read.exists(cycle)) begin
@@ -318,7 +327,23 @@
         rst   = 1'b0;
         frame = int'((cycle - frame_start) / FRAME);
 
-        if ((cycle - frame_start) % FRAME == BOUNDARY) begin
+        if (wake_phase) begin
+          idle_cycles = busy === 1'b0 ? idle_cycles + 1 : 0;
+          if (idle_cycles == 1 + wake_round % 4) begin
+            start        = 1'b1;
+            start_group  = !last_group;
+            start_hashes = wake_round % 2 == 1 ? 2'b11 : 2'($urandom_range(3, 1));
+            last_group   = !last_group;
+            last_start   = cycle;
+            plan_group(cycle, start_group, start_hashes);
+            wake_round++;
+            idle_cycles = 0;
+            if (wake_round == WAKE_ROUNDS) begin
+              wake_phase = 1'b0;
+              drain_left = LAST_WRITE + 2;
+            end
+          end
+        end else if ((cycle - frame_start) % FRAME == BOUNDARY) begin
           logic [1:0] hashes;
           frame_count++;
           hashes = 2'($urandom_range(3, 0));
@@ -326,11 +351,12 @@
             hashes = 2'($urandom_range(3, 1));
           end
           if (frame_count > FRAMES) begin
-            drain_left = LAST_WRITE + 2;
+            wake_phase = 1'b1;
           end else if (hashes != 2'b00) begin
             start        = 1'b1;
             start_group  = frame[0];
             start_hashes = hashes;
+            last_group   = frame[0];
             last_start   = cycle;
             frames_run++;
             plan_group(cycle, frame[0], hashes);
@@ -368,9 +394,9 @@
       $display("ERROR %0d reads and %0d writes never seen", expect_read.num(), expect_write.num());
       errors++;
     end
-    $display("lane %0d: %0d columns checked in %0d frames (%0d idle), %0d reset in traffic", INDEX,
-             columns, frames_run, frames_idle, resets);
-    if (errors == 0 && columns > 0 && resets > 0) begin
+    $display("lane %0d: %0d columns checked in %0d frames (%0d idle), %0d reset in traffic, %0d wakes", INDEX,
+             columns, frames_run, frames_idle, resets, wake_round);
+    if (errors == 0 && columns > 0 && resets > 0 && wake_round == WAKE_ROUNDS) begin
       $display("PASS");
     end else begin
       $display("FAIL %0d errors", errors);
diff -ruN a/tests/unit/linear/mhe_linear_tb.sv b/tests/unit/linear/mhe_linear_tb.sv
--- a/tests/unit/linear/mhe_linear_tb.sv	2026-12-27 04:07:29.150507957 +0000
+++ b/tests/unit/linear/mhe_linear_tb.sv	2026-12-27 04:32:13.998707041 +0000
@@ -875,7 +875,7 @@
     end
   endfunction
 
-  task automatic random_ops(int count, bit hazards, int idle_percent);
+  task automatic random_ops(int count, bit hazards, int idle_percent, int tail = 16);
     logic [TAG_BITS-1:0] tags  [$];
     int                  slots [$];
     lin_kind_e           kinds [$];
@@ -938,7 +938,156 @@
       release_op(slots.pop_front(), kinds.pop_front());
     end
     lanes_running = 1'b0;
-    repeat (16) @(negedge clk);
+    repeat (tail) @(negedge clk);
+  endtask
+
+  // ====================================================================
+  // Wake from idle
+  // ====================================================================
+
+  // An op offered while the unit gate was closed in the cycle before
+  int   wakes_closed = 0;
+  logic gate_was_open;
+  logic offered_before;
+
+  always @(posedge clk) begin
+    if (!rst && op_valid && !offered_before && !gate_was_open) begin
+      wakes_closed++;
+    end
+    gate_was_open  = u_linear.u_gate_unit.enable;
+    offered_before = op_valid;
+  end
+
+  task automatic wait_unit_closed();
+    int waited;
+    waited = 0;
+    while (u_linear.u_gate_unit.enable) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 200) begin
+        $display("ERROR cycle %0d: unit gate still open 200 cycles after the last done", cycle);
+        errors++;
+        return;
+      end
+    end
+  endtask
+
+  // Ops at each distance from the cycle the unit gate closes, so that
+  // one arrives in the first closed cycle, alone or eight back to back
+  task automatic wake_ops(int rounds);
+    for (int round = 0; round < rounds; round++) begin
+      wait_unit_closed();
+      repeat (round % 4) @(negedge clk);
+      random_ops(round % 2 == 0 ? 1 : 8, 1'b0, 0, 0);
+    end
+  endtask
+
+  // ====================================================================
+  // Reset in traffic
+  // ====================================================================
+
+  // From the first edge of a reset to its end no op is taken and no
+  // result leaves
+  logic reset_edge_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst && reset_edge_seen && (op_ready || done_valid || root_valid || ctx_wr_en || level_en)) begin
+      $display("ERROR cycle %0d: port active in reset: op_ready %0d, done %0d, root %0d, context write %0d, level %0d",
+               cycle, op_ready, done_valid, root_valid, ctx_wr_en, level_en);
+      errors++;
+    end
+    reset_edge_seen <= rst;
+  end
+
+  // Ops in flight at a reset are dropped. The model forgets them and takes
+  // the level words that their LASTs left in the buffer.
+  function automatic void forget_ops();
+    expect_ctx.delete();
+    expect_level.delete();
+    expect_root.delete();
+    expect_done.delete();
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int addr = 0; addr < 256; addr++) begin
+        level_state[bank][addr]   = level_memory[bank][addr];
+        level_pending[bank][addr] = 0;
+      end
+    end
+    roots_in_flight = 0;
+  endfunction
+
+  logic [TAG_BITS-1:0] stream_roots [$];
+  int                  resets_done = 0;
+
+  // Back-to-back ops until the caller stops it
+  task automatic op_stream();
+    forever begin
+      lin_op_t item;
+      while (stream_roots.size() != 0 && done_seen[stream_roots[0]]) begin
+        void'(stream_roots.pop_front());
+        roots_in_flight--;
+      end
+      do begin
+        item = random_op(1'b0);
+      end while (!allowed(item, 1'b0));
+      send(item);
+      if (item.kind == OP_ROOT) begin
+        roots_in_flight++;
+        stream_roots.push_back(item.tag);
+      end
+      if (item.kind == OP_LAST) begin
+        written.push_back({item.dst_bank, item.dst_addr});
+        if (written.size() > 8) begin
+          void'(written.pop_front());
+        end
+      end
+    end
+  endtask
+
+  // Resets of 1 to 16 cycles at random points of back-to-back ops, each
+  // followed by an op offered in the first cycle after it, which must
+  // complete. The unit's own reset has no minimum length.
+  task automatic reset_ops(int rounds);
+    bit rewriting;
+
+    // Lane rewrites queued by earlier phases finish first, since these ops
+    // do not claim their slots
+    do begin
+      rewriting = lane_port_busy;
+      for (int slot = 0; slot < 16; slot++) begin
+        rewriting |= slot_users[slot] < 0;
+      end
+      @(negedge clk);
+    end while (rewriting);
+
+    for (int round = 0; round < rounds; round++) begin
+      lin_op_t item;
+
+      fork
+        begin
+          fork
+            op_stream();
+          join_none
+          repeat ($urandom_range(1, 80)) @(negedge clk);
+          disable fork;
+        end
+      join
+
+      op_valid = 1'b0;
+      rst      = 1'b1;
+      repeat (round % 16 + 1) @(negedge clk);
+      forget_ops();
+      stream_roots.delete();
+      rst = 1'b0;
+      resets_done++;
+
+      item = random_op(1'b0);
+      while (!allowed(item, 1'b0)) begin
+        item = random_op(1'b0);
+      end
+      send(item);
+      pause();
+      wait_done(item.tag);
+    end
   endtask
 
   // ====================================================================
@@ -1004,6 +1153,17 @@
     $display("random ops: %0d with level hazards", ops / 2);
     random_ops(ops / 2, 1'b1, 5);
 
+    $display("wake: ops from the cycle the unit gate closes");
+    wake_ops(64);
+    if (wakes_closed < 32) begin
+      $display("ERROR: only %0d ops offered with the unit gate closed", wakes_closed);
+      errors++;
+    end
+    $display("ops offered with the unit gate closed: %0d", wakes_closed);
+
+    $display("reset: 1 to 16 cycles in back-to-back ops");
+    reset_ops(64);
+
     repeat (64) @(negedge clk);
 
     if (expect_ctx.size() != 0 || expect_level.size() != 0 || expect_root.size() != 0 || expect_done.size() != 0) begin
@@ -1021,6 +1181,7 @@
     end
 
     $display("lane rewrites of a slot: %0d", refresh_count);
+    $display("resets in traffic: %0d", resets_done);
     $display("budget gaps checked: %0d", budget_checked);
     $display("ops that waited for a level write: %0d", waiting_ops);
     for (int kind = 0; kind < 4; kind++) begin
diff -ruN a/tests/unit/sequencer/Makefile b/tests/unit/sequencer/Makefile
--- a/tests/unit/sequencer/Makefile	2026-12-27 04:07:29.150878572 +0000
+++ b/tests/unit/sequencer/Makefile	2026-12-27 04:32:13.999297880 +0000
@@ -8,7 +8,8 @@
 TOP_DIR     := $(abspath ../../..)
 BUILD_DIR   := $(TOP_DIR)/build/sequencer
 PACKAGE     := $(TOP_DIR)/rtl/mhe_pkg.sv
-RTL         := $(TOP_DIR)/rtl/mhe_sequencer_fill.sv $(TOP_DIR)/rtl/mhe_sequencer.sv
+RTL         := $(TOP_DIR)/sim/ICGx1_ASAP7_75t_R.sv $(TOP_DIR)/rtl/mhe_clock_gate.sv \
+               $(TOP_DIR)/rtl/mhe_sequencer_fill.sv $(TOP_DIR)/rtl/mhe_sequencer.sv
 BENCH       := $(CURDIR)/tb_mhe_sequencer.sv
 
 SEED        ?= 1
diff -ruN a/tests/unit/sequencer/tb_mhe_sequencer.sv b/tests/unit/sequencer/tb_mhe_sequencer.sv
--- a/tests/unit/sequencer/tb_mhe_sequencer.sv	2026-12-27 04:07:29.151174738 +0000
+++ b/tests/unit/sequencer/tb_mhe_sequencer.sv	2026-12-27 04:32:13.999468410 +0000
@@ -13,6 +13,7 @@
 
   logic                   clk = 1'b0;
   logic                   rst = 1'b1;
+  logic                   scan_en = 1'b0;
   logic                   run = 1'b0;
   logic [3:0]             size = 4'd8;
 
@@ -1289,6 +1290,77 @@
   endtask
 
   // ====================================================================
+  // Wake from idle
+  // ====================================================================
+
+  // An input that changes while the unit gate was closed in the cycle
+  // before, and the cycles of the leaf writes of a wake
+  int      wakes_closed = 0;
+  logic    gate_was_open;
+  logic    held_before;
+  logic    run_before;
+  longint  write_cycles [$];
+
+  always @(posedge clk) begin
+    if (!rst && !gate_was_open && ((leaf_held && !held_before) || run != run_before)) begin
+      wakes_closed++;
+    end
+    gate_was_open = u_dut.u_gate_unit.enable;
+    held_before   = leaf_held;
+    run_before    = run;
+    if (leaf_written) begin
+      write_cycles.push_back(cycle);
+    end
+  end
+
+  task automatic wait_unit_closed();
+    longint start;
+    start = cycle;
+    while (u_dut.u_gate_unit.enable) begin
+      @(negedge clk);
+      if (cycle - start > 200) begin
+        fail("unit gate still open 200 cycles into an idle core");
+        return;
+      end
+    end
+  endtask
+
+  // Leaves, or a rise of RUN with leaves, at each distance from the cycle
+  // the unit gate closes, so that one lands in the first closed cycle.
+  // Every third wake sends 32 leaves, one written in every cycle.
+  task automatic case_wake();
+    int  length;
+    begin_case("wake in the first cycle the unit gate is closed");
+    set_size(1);
+    set_run(1'b1);
+    for (int round = 0; round < 48; round++) begin
+      if (round % 3 == 1) begin
+        set_run(1'b0);
+      end
+      wait_unit_closed();
+      repeat (round % 4) @(negedge clk);
+      length = round % 3 == 2 ? 32 : 2;
+      write_cycles.delete();
+      if (round % 3 == 1) begin
+        run = 1'b1;
+        leaves_to_send += length;
+      end else begin
+        send_leaves(length);
+      end
+      wait_leaves_sent(4000);
+      wait_roots(40000);
+      if (round % 3 == 2 && write_cycles[length - 1] - write_cycles[0] != length - 1) begin
+        fail($sformatf("%0d leaves written over %0d cycles after a wake", length,
+                       write_cycles[length - 1] - write_cycles[0] + 1));
+      end
+    end
+    if (wakes_closed < 16) begin
+      fail($sformatf("only %0d inputs changed with the unit gate closed", wakes_closed));
+    end
+    $display("  %0d inputs changed with the unit gate closed", wakes_closed);
+  endtask
+
+  // ====================================================================
   // Test list
   // ====================================================================
 
@@ -1315,6 +1387,7 @@
       case_run_low_at_boundary();
       case_reset_in_traffic();
       case_trickle();
+      case_wake();
     end
     if (only == "all" || only == "overload") begin
       case_overload();
