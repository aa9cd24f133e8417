diff -ruN a/rtl/corregidor_mhe.sv b/rtl/corregidor_mhe.sv
--- a/rtl/corregidor_mhe.sv	2026-12-26 21:43:58.291494689 +0000
+++ b/rtl/corregidor_mhe.sv	2026-12-26 22:53:21.369573751 +0000
@@ -130,6 +130,7 @@
     .clk         (clk),
     .rst         (rst_din),
     .port_rst    (port_rst),
+    .scan_en     (scan_en),
     .din_valid   (din_valid),
     .din_data    (din_data),
     .din_ready   (din_ready),
@@ -175,6 +176,7 @@
   mhe_sequencer u_sequencer (
     .clk          (clk),
     .rst          (rst_sequencer),
+    .scan_en      (scan_en),
     .run          (core_run),
     .size         (core_size),
     .leaf_accept  (leaf_accept),
@@ -313,6 +315,7 @@
     .clk        (clk),
     .rst        (rst_dout),
     .port_rst   (port_rst),
+    .scan_en    (scan_en),
     .root_valid (root_valid),
     .root_data  (root_data),
     .dout_valid (dout_valid),
@@ -327,4 +330,105 @@
   // Scan chains are stitched after synthesis
   assign scan_out = '0;
 
+  // ====================================================================
+  // Idle gate check
+  // ====================================================================
+
+  // Once the core has been idle for IDLE_WINDOW cycles at one level of
+  // RUN, every clock gate is closed. Idle is taken from the units'
+  // status outputs, never from a gate enable, so an enable held high
+  // fails here in any run that idles.
+  localparam int IDLE_WINDOW = 32;
+
+  logic       core_idle;
+  logic [5:0] idle_high_cycles;
+  logic [5:0] idle_low_cycles;
+  logic       idle_high;
+  logic       idle_low;
+  logic       idle;
+
+  assign core_idle = !port_rst && !rst_din && !rst_dout && !rst_sequencer && !rst_linear && (rst_lane == '0)
+                  && !din_buffered && !sequencer_busy && !op_valid && (lane_start == '0) && (lane_busy == '0)
+                  && !dout_holding;
+
+  always_ff @(posedge clk) begin
+    if (!core_idle || !core_run) begin
+      idle_high_cycles <= '0;
+    end else if (idle_high_cycles != 6'(IDLE_WINDOW)) begin
+      idle_high_cycles <= idle_high_cycles + 6'd1;
+    end
+
+    if (!core_idle || core_run) begin
+      idle_low_cycles <= '0;
+    end else if (idle_low_cycles != 6'(IDLE_WINDOW)) begin
+      idle_low_cycles <= idle_low_cycles + 6'd1;
+    end
+  end
+
+  assign idle_high = core_idle && core_run && idle_high_cycles == 6'(IDLE_WINDOW);
+  assign idle_low  = core_idle && !core_run && idle_low_cycles == 6'(IDLE_WINDOW);
+  assign idle      = idle_high || idle_low;
+
+  // Digest ports
+  assert property (@(posedge clk) idle |-> !u_din.u_gate_stage.enable)
+    else $error("digest input stage gate open in idle, RUN %0d", core_run);
+  assert property (@(posedge clk) idle |-> !u_dout.u_gate_unit.enable)
+    else $error("digest output gate open in idle, RUN %0d", core_run);
+
+  // Sequencer
+  assert property (@(posedge clk) idle |-> !u_sequencer.u_gate_unit.enable)
+    else $error("sequencer gate open in idle, RUN %0d", core_run);
+  assert property (@(posedge clk) idle |-> !u_sequencer.u_gate_slot.enable)
+    else $error("sequencer slot gate open in idle, RUN %0d", core_run);
+  assert property (@(posedge clk) idle |-> !u_sequencer.u_gate_issue.enable)
+    else $error("sequencer issue gate open in idle, RUN %0d", core_run);
+
+  for (genvar f = 0; f < 2; f++) begin : g_idle_fill
+    assert property (@(posedge clk) idle |-> !u_sequencer.g_fill[f].u_fill.u_gate_state.enable)
+      else $error("fill %0d state gate open in idle, RUN %0d", f, core_run);
+  end
+
+  // Linear layer
+  assert property (@(posedge clk) idle |-> !(u_linear.u_gate_unit.enable || u_linear.u_gate_hold.enable
+                                            || u_linear.u_gate_a.enable || u_linear.u_gate_claims.enable
+                                            || u_linear.u_gate_command.enable || u_linear.u_gate_wait.enable
+                                            || u_linear.u_gate_source.enable || u_linear.u_gate_left.enable
+                                            || u_linear.u_gate_right.enable || u_linear.u_gate_root.enable
+                                            || u_linear.u_gate_element.enable || u_linear.u_gate_input.enable
+                                            || u_linear.u_gate_row.enable || u_linear.u_gate_rows.enable
+                                            || u_linear.u_gate_mix.enable || u_linear.u_gate_jive.enable))
+    else $error("linear layer gate open in idle, RUN %0d", core_run);
+
+  for (genvar k = 0; k < 8; k++) begin : g_idle_entry
+    assert property (@(posedge clk) idle |-> !u_linear.g_entry[k].u_gate_entry.enable)
+      else $error("linear layer entry %0d gate open in idle, RUN %0d", k, core_run);
+  end
+
+  for (genvar s = 0; s < 7; s++) begin : g_idle_element_slot
+    assert property (@(posedge clk) idle |-> !u_linear.g_slot[s].u_gate_slot.enable)
+      else $error("linear layer slot %0d gate open in idle, RUN %0d", s, core_run);
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : g_idle_parent
+    assert property (@(posedge clk) idle |-> !u_linear.g_parent[c].u_gate_parent.enable)
+      else $error("linear layer parent %0d gate open in idle, RUN %0d", c, core_run);
+  end
+
+  // Lanes
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle_lane
+    assert property (@(posedge clk) idle |-> !(g_lane[lane].u_lane.u_lane_gate.enable
+                                              || g_lane[lane].u_lane.u_offset_gate.enable
+                                              || g_lane[lane].u_lane.u_control.u_stage_gate.enable))
+      else $error("lane %0d gate open in idle, RUN %0d", lane, core_run);
+
+    for (genvar s = 0; s < SLOTS; s++) begin : g_idle_slot
+      assert property (@(posedge clk) idle |-> !(g_lane[lane].u_lane.g_slot[s].u_x_gate.enable
+                                                || g_lane[lane].u_lane.g_slot[s].u_y_gate.enable
+                                                || g_lane[lane].u_lane.g_slot[s].u_acc_gate.enable
+                                                || g_lane[lane].u_lane.g_slot[s].u_x3_gate.enable))
+        else $error("lane %0d slot %0d gate open in idle, RUN %0d", lane, s, core_run);
+    end
+  end
+
+
 endmodule
diff -ruN a/rtl/mhe_din.sv b/rtl/mhe_din.sv
--- a/rtl/mhe_din.sv	2026-12-26 21:43:58.291701397 +0000
+++ b/rtl/mhe_din.sv	2026-12-26 22:53:05.829427758 +0000
@@ -8,6 +8,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         port_rst,
+  input  logic         scan_en,
 
   input  logic         din_valid,
   input  logic [127:0] din_data,
@@ -42,6 +43,8 @@
   logic         pop_q;
   logic [2:0]   committed;
 
+  logic         stage_clk;
+
   // ====================================================================
   // Input register
   // ====================================================================
@@ -78,7 +81,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     if (rst) begin
       range_error <= 1'b0;
       pad_error   <= 1'b0;
@@ -100,7 +103,16 @@
   assign count_after_pop = count - {1'b0, pop};
   assign count_next      = count_after_pop + {1'b0, in_move};
 
-  always_ff @(posedge clk) begin
+  // Stage clock. The input register stays on the free clock, so a word
+  // taken in any cycle finds this gate open at the next edge.
+  mhe_clock_gate u_gate_stage (
+    .clk       (clk),
+    .enable    (rst | in_valid | (count != '0) | pop_q),
+    .scan_en   (scan_en),
+    .gated_clk (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     if (rst) begin
       count <= '0;
     end else begin
@@ -131,7 +143,7 @@
   // at the last edge is still counted against it.
   assign committed = 3'(count) + 3'(in_valid) + 3'(din_ready) + 3'(pop_q);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     if (rst) begin
       pop_q <= 1'b0;
     end else begin
diff -ruN a/rtl/mhe_dout.sv b/rtl/mhe_dout.sv
--- a/rtl/mhe_dout.sv	2026-12-26 21:43:58.291798288 +0000
+++ b/rtl/mhe_dout.sv	2026-12-26 23:03:42.639008897 +0000
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         port_rst,
+  input  logic         scan_en,
 
   input  logic         root_valid,
   input  logic [127:0] root_data,
@@ -35,10 +36,36 @@
   logic         out_valid_next;
 
   // ====================================================================
+  // Unit clock
+  // ====================================================================
+
+  // The data registers load whatever arrives while no root is held, and
+  // the linear layer's root word settles through them for three cycles
+  // after a reset, so the gate stays open over that tail. dout_valid
+  // also clears on port_rst, a cycle ahead of the unit's own reset.
+  logic         unit_clk;
+  logic [2:0]   reset_tail;
+  logic         unit_enable;
+
+  assign unit_enable = rst | port_rst | (reset_tail != '0) | root_valid | stage1_valid | stage2_valid
+                     | (count != '0) | dout_valid | root_taken;
+
+  mhe_clock_gate u_gate_unit (
+    .clk       (clk),
+    .enable    (unit_enable),
+    .scan_en   (scan_en),
+    .gated_clk (unit_clk)
+  );
+
+  always_ff @(posedge unit_clk) begin
+    reset_tail <= {reset_tail[1:0], rst};
+  end
+
+  // ====================================================================
   // Pipeline from the linear layer
   // ====================================================================
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       stage1_valid <= 1'b0;
       stage2_valid <= 1'b0;
@@ -65,7 +92,7 @@
   assign count_after_pop = count - {1'b0, pop};
   assign count_next      = count_after_pop + {1'b0, push};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       count <= '0;
     end else begin
@@ -85,7 +112,7 @@
 
   assign out_valid_next = (count != '0) | stage2_valid;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (port_rst || rst) begin
       dout_valid <= 1'b0;
     end else if (out_load) begin
@@ -105,7 +132,7 @@
 
   // root_taken has no reset because a handshake in the first cycle of a
   // reset is a real transfer and must still be counted.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     root_taken <= dout_valid & dout_ready;
   end
 
diff -ruN a/rtl/mhe_lane.sv b/rtl/mhe_lane.sv
--- a/rtl/mhe_lane.sv	2026-12-26 21:43:58.291861387 +0000
+++ b/rtl/mhe_lane.sv	2026-12-26 22:53:05.829666987 +0000
@@ -31,10 +31,13 @@
   // ====================================================================
 
   logic lane_clk;
+  logic lane_active;
+
+  assign lane_active = start | busy;
 
   mhe_clock_gate u_lane_gate (
     .clk       (clk),
-    .enable    (rst | start | busy),
+    .enable    (rst | lane_active),
     .scan_en   (scan_en),
     .gated_clk (lane_clk)
   );
@@ -64,6 +67,7 @@
   ) u_control (
     .clk          (lane_clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .start        (start),
     .start_group  (start_group),
     .start_hashes (start_hashes),
@@ -118,28 +122,28 @@
     logic [30:0] x3;
 
     mhe_clock_gate u_x_gate (
-      .clk       (clk),
+      .clk       (lane_clk),
       .enable    (rst | x_write[s]),
       .scan_en   (scan_en),
       .gated_clk (x_clk)
     );
 
     mhe_clock_gate u_y_gate (
-      .clk       (clk),
+      .clk       (lane_clk),
       .enable    (rst | y_write[s]),
       .scan_en   (scan_en),
       .gated_clk (y_clk)
     );
 
     mhe_clock_gate u_acc_gate (
-      .clk       (clk),
+      .clk       (lane_clk),
       .enable    (rst | acc_write[s]),
       .scan_en   (scan_en),
       .gated_clk (acc_clk)
     );
 
     mhe_clock_gate u_x3_gate (
-      .clk       (clk),
+      .clk       (lane_clk),
       .enable    (rst | x3_write[s]),
       .scan_en   (scan_en),
       .gated_clk (x3_clk)
@@ -232,14 +236,36 @@
   // Stages 5 to 8: quadratic step and fold
   // ====================================================================
 
-  mhe_lane_fold u_fold (
+  // The offset register holds zero between the quadratic and subtract
+  // steps. It is clocked while a step is selected and once after, to
+  // return to zero. The step flags stand at the quadratic after a reset,
+  // so the enable is kept inside the lane's own.
+  logic offset_clk;
+  logic offset_select;
+  logic offset_used;
+
+  assign offset_select = base_from_x | base_from_y | mode_qsub | mode_ysub | mode_qadd;
+
+  always_ff @(posedge lane_clk) begin
+    offset_used <= offset_select;
+  end
+
+  mhe_clock_gate u_offset_gate (
     .clk       (lane_clk),
-    .base      (base),
-    .mode_qsub (mode_qsub),
-    .mode_ysub (mode_ysub),
-    .mode_qadd (mode_qadd),
-    .u         (reduced),
-    .result    (result)
+    .enable    (rst | (lane_active & (offset_select | offset_used))),
+    .scan_en   (scan_en),
+    .gated_clk (offset_clk)
+  );
+
+  mhe_lane_fold u_fold (
+    .clk        (lane_clk),
+    .offset_clk (offset_clk),
+    .base       (base),
+    .mode_qsub  (mode_qsub),
+    .mode_ysub  (mode_ysub),
+    .mode_qadd  (mode_qadd),
+    .u          (reduced),
+    .result     (result)
   );
 
   // ====================================================================
diff -ruN a/rtl/mhe_lane_control.sv b/rtl/mhe_lane_control.sv
--- a/rtl/mhe_lane_control.sv	2026-12-26 21:43:58.291934795 +0000
+++ b/rtl/mhe_lane_control.sv	2026-12-26 22:53:05.829726449 +0000
@@ -9,6 +9,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
 
   input  logic             start,
   input  logic             start_group,
@@ -187,7 +188,32 @@
   logic [STAGES:1]      stage_ysub;
   logic [STAGES:1]      stage_qadd;
 
-  always_ff @(posedge clk) begin
+  // Flag pipes that hold their value in most cycles. A pipe holds
+  // exactly when its input and all its stages are equal. The lane clock
+  // can stop with flags still in the pipes, so the enable is kept inside
+  // the lane's own.
+  logic stage_clk;
+  logic stage_shift;
+
+  function automatic logic pipe_moves(input logic [STAGES:1] pipe, input logic next);
+    pipe_moves = (next | (|pipe)) & ~(next & (&pipe));
+  endfunction
+
+  assign stage_shift = pipe_moves(stage_valid, step_valid)
+                     | pipe_moves(stage_group, chain_group)
+                     | pipe_moves(stage_qsub, op_qsub)
+                     | pipe_moves(stage_x3, op_x3)
+                     | pipe_moves(stage_ysub, op_ysub)
+                     | pipe_moves(stage_qadd, op_qadd);
+
+  mhe_clock_gate u_stage_gate (
+    .clk       (clk),
+    .enable    (rst | ((start | busy) & stage_shift)),
+    .scan_en   (scan_en),
+    .gated_clk (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     if (rst) begin
       stage_valid <= '0;
     end else begin
@@ -195,8 +221,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    stage_slot    <= {stage_slot[STAGES-1:1], step_slot};
+  always_ff @(posedge stage_clk) begin
     stage_group   <= {stage_group[STAGES-1:1], chain_group};
     stage_qsub    <= {stage_qsub[STAGES-1:1], op_qsub};
     stage_x3      <= {stage_x3[STAGES-1:1], op_x3};
@@ -204,6 +229,10 @@
     stage_qadd    <= {stage_qadd[STAGES-1:1], op_qadd};
   end
 
+  always_ff @(posedge clk) begin
+    stage_slot <= {stage_slot[STAGES-1:1], step_slot};
+  end
+
   // Stage 1 selects
   always_ff @(posedge clk) begin
     issue_slot <= SLOTS'(1) << step_slot;
diff -ruN a/rtl/mhe_lane_fold.sv b/rtl/mhe_lane_fold.sv
--- a/rtl/mhe_lane_fold.sv	2026-12-26 21:43:58.292000448 +0000
+++ b/rtl/mhe_lane_fold.sv	2026-12-26 22:53:05.829799266 +0000
@@ -7,6 +7,7 @@
   import mhe_round_constants::*;
 (
   input  logic        clk,
+  input  logic        offset_clk,
   input  logic [30:0] base,
   input  logic        mode_qsub,
   input  logic        mode_ysub,
@@ -54,11 +55,14 @@
   logic             shift_sub_q;
   logic             plain_sub_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offset_clk) begin
     offset_base_q <= offset_base;
-    shift_add_q   <= mode_qadd;
-    shift_sub_q   <= mode_qsub;
-    plain_sub_q   <= mode_ysub | mode_qadd;
+  end
+
+  always_ff @(posedge clk) begin
+    shift_add_q <= mode_qadd;
+    shift_sub_q <= mode_qsub;
+    plain_sub_q <= mode_ysub | mode_qadd;
   end
 
   // ====================================================================
diff -ruN a/rtl/mhe_linear.sv b/rtl/mhe_linear.sv
--- a/rtl/mhe_linear.sv	2026-12-26 21:43:58.292250717 +0000
+++ b/rtl/mhe_linear.sv	2026-12-26 22:53:05.829897069 +0000
@@ -80,6 +80,52 @@
   endfunction
 
   // ====================================================================
+  // Unit clock
+  // ====================================================================
+
+  // The unit clock runs while an op or any of its data is in flight and
+  // for two cycles after, which is as long as the port and return
+  // registers trail the pipeline. Every gate of the layer is below it.
+  localparam int SETTLE = 2;
+
+  // A reset ends with the data pipeline still settling on what the
+  // gated registers took in during the reset. The data gates stay open
+  // for the longest chain of plain registers, the nine from the row
+  // operands to the Jive sum.
+  localparam int RESET_TAIL = 9;
+
+  logic       unit_clk;
+  logic       unit_activity;
+  logic [1:0] settle;
+  logic [3:0] reset_tail;
+  logic       resetting;
+
+  mhe_clock_gate u_gate_unit (
+    .clk       (clk),
+    .enable    (rst | unit_activity | (settle != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (unit_clk)
+  );
+
+  always_ff @(posedge unit_clk) begin
+    if (rst || unit_activity) begin
+      settle <= 2'(SETTLE);
+    end else begin
+      settle <= settle - 2'd1;
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (rst) begin
+      reset_tail <= 4'(RESET_TAIL);
+    end else if (reset_tail != '0) begin
+      reset_tail <= reset_tail - 4'd1;
+    end
+  end
+
+  assign resetting = rst | (reset_tail != '0);
+
+  // ====================================================================
   // Op intake
   // ====================================================================
 
@@ -93,7 +139,7 @@
   assign accept    = op_valid & op_ready;
   assign hold_next = accept | (hold_valid & ~issue);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       hold_valid <= 1'b0;
       op_ready   <= 1'b0;
@@ -104,7 +150,7 @@
   end
 
   mhe_clock_gate u_gate_hold (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (accept | rst),
     .scan_en   (scan_en),
     .gated_clk (hold_clk)
@@ -146,7 +192,7 @@
     entry_t stored;
 
     mhe_clock_gate u_gate_entry (
-      .clk       (clk),
+      .clk       (unit_clk),
       .enable    ((issue & (tail == INDEX_BITS'(k))) | rst),
       .scan_en   (scan_en),
       .gated_clk (entry_clk)
@@ -165,7 +211,7 @@
 
     assign entry_op[k] = stored;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
       if (rst) begin
         entry_valid[k]    <= 1'b0;
         entry_complete[k] <= 1'b0;
@@ -183,7 +229,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       head       <= '0;
       tail       <= '0;
@@ -199,7 +245,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (retire) begin
       done_tag <= entry_op[head].tag;
     end
@@ -295,8 +341,18 @@
   assign port_clash = hold_root ? root_blocked : (|(leaf_claim & leaf_busy)) | (|(level_claim & level_busy));
   assign issue      = hold_valid & ~entry_valid[tail] & ~port_clash & ~level_wait & (hold_root | a_free);
 
-  // Reservations, bit d for the cycle d after the current one
-  always_ff @(posedge clk) begin
+  // Reservations, bit d for the cycle d after the current one. Every
+  // claim belongs to an op that holds its entry until the claim is past.
+  logic claims_clk;
+
+  mhe_clock_gate u_gate_claims (
+    .clk       (unit_clk),
+    .enable    (rst | hold_valid | (entry_valid != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (claims_clk)
+  );
+
+  always_ff @(posedge claims_clk) begin
     if (rst) begin
       leaf_busy  <= '0;
       level_busy <= '0;
@@ -322,7 +378,7 @@
 
   assign a_start = issue & ~hold_root;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       a_busy  <= 1'b0;
       a_count <= '0;
@@ -336,7 +392,7 @@
   end
 
   mhe_clock_gate u_gate_a (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (a_start | rst),
     .scan_en   (scan_en),
     .gated_clk (a_clk)
@@ -368,8 +424,16 @@
   lin_kind_e             command_kind [3];
   logic [2:0][3:0]       command_round;
   logic [2:0][INDEX_BITS-1:0] command_index;
+  logic                  command_clk;
 
-  always_ff @(posedge clk) begin
+  mhe_clock_gate u_gate_command (
+    .clk       (unit_clk),
+    .enable    (resetting | a_busy | (command_valid != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (command_clk)
+  );
+
+  always_ff @(posedge command_clk) begin
     if (rst) begin
       command_valid <= '0;
     end else begin
@@ -377,7 +441,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge command_clk) begin
     command_element <= {command_element[1:0], a_count};
     command_round   <= {command_round[1:0], a_round};
     command_index   <= {command_index[1:0], a_index};
@@ -413,12 +477,23 @@
   logic [8:0]                                 root_read_word;
   logic [INDEX_BITS-1:0]                      root_read_index;
 
+  // The wait line shifts into its lower entries in every cycle and is
+  // level again once no entry is waiting.
+  logic wait_clk;
+
+  mhe_clock_gate u_gate_wait (
+    .clk       (unit_clk),
+    .enable    (rst | (hold_valid & hold_root) | (root_wait != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (wait_clk)
+  );
+
   assign root_now        = issue & hold_root & (root_delay == 3'd1);
   assign root_read       = root_now | root_wait[1];
   assign root_read_word  = root_now ? {hold_op.dst_bank, hold_op.dst_addr} : root_wait_word[1];
   assign root_read_index = root_now ? tail : root_wait_index[1];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge wait_clk) begin
     if (rst) begin
       root_wait <= '0;
     end else begin
@@ -434,7 +509,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge wait_clk) begin
     for (int j = 1; j < ROOT_CHOICES; j++) begin
       if (issue && hold_root && root_delay == 3'(j + 1)) begin
         root_wait_word[j]  <= {hold_op.dst_bank, hold_op.dst_addr};
@@ -463,7 +538,7 @@
   assign level_child  = a_child_read & ~a_from_leaf;
   assign level_reread = (reread_left | reread_right) & ~reread_op.from_leaf;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       leaf_rd_en <= 1'b0;
       level_en   <= 1'b0;
@@ -477,7 +552,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (leaf_child) begin
       leaf_rd_bank <= a_src_bank;
       leaf_rd_addr <= a_child_addr;
@@ -521,7 +596,7 @@
   logic [1:0]            level_return_to;
   logic [INDEX_BITS-1:0] root_index;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       leaf_return  <= 1'b0;
       level_return <= 1'b0;
@@ -533,7 +608,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     leaf_return_to  <= leaf_to;
     level_return_to <= level_to;
     root_index      <= level_index;
@@ -565,28 +640,28 @@
   logic [123:0] root_word;
 
   mhe_clock_gate u_gate_source (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (source_load | rst),
     .scan_en   (scan_en),
     .gated_clk (source_clk)
   );
 
   mhe_clock_gate u_gate_left (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (left_load | rst),
     .scan_en   (scan_en),
     .gated_clk (left_clk)
   );
 
   mhe_clock_gate u_gate_right (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (right_load | rst),
     .scan_en   (scan_en),
     .gated_clk (right_clk)
   );
 
   mhe_clock_gate u_gate_root (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (root_load | rst),
     .scan_en   (scan_en),
     .gated_clk (root_clk)
@@ -615,7 +690,7 @@
     root_word <= level_rdata[123:0];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       root_valid <= 1'b0;
     end else begin
@@ -663,8 +738,18 @@
   logic [2:0]            element_slot;
   lin_kind_e             element_kind;
   logic [INDEX_BITS-1:0] element_index;
+  logic                  element_clk;
+
+  // The element registers follow the last command and the source word,
+  // whose read data lines up with the last command stage.
+  mhe_clock_gate u_gate_element (
+    .clk       (unit_clk),
+    .enable    (resetting | command_valid[2] | element_valid),
+    .scan_en   (scan_en),
+    .gated_clk (element_clk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge element_clk) begin
     if (rst) begin
       element_valid <= 1'b0;
     end else begin
@@ -672,7 +757,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge element_clk) begin
     element_value    <= select_value;
     element_constant <= select_constant;
     element_convert  <= select_first;
@@ -686,9 +771,10 @@
   // ====================================================================
 
   logic [30:0] input_result;
+  logic        input_clk;
 
   mhe_linear_input u_input (
-    .clk      (clk),
+    .clk      (input_clk),
     .element  (element_value),
     .constant (element_constant),
     .convert  (element_convert),
@@ -700,7 +786,14 @@
   lin_kind_e                  input_kind [2];
   logic [1:0][INDEX_BITS-1:0] input_index;
 
-  always_ff @(posedge clk) begin
+  mhe_clock_gate u_gate_input (
+    .clk       (unit_clk),
+    .enable    (resetting | element_valid | (input_valid != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     if (rst) begin
       input_valid <= '0;
     end else begin
@@ -708,7 +801,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge input_clk) begin
     input_slot    <= {input_slot[0], element_slot};
     input_index   <= {input_index[0], element_index};
     input_kind[0] <= element_kind;
@@ -732,7 +825,7 @@
     logic [30:0] stored;
 
     mhe_clock_gate u_gate_slot (
-      .clk       (clk),
+      .clk       (unit_clk),
       .enable    ((input_valid[1] & (input_slot[1] == 3'(s))) | rst),
       .scan_en   (scan_en),
       .gated_clk (slot_clk)
@@ -750,7 +843,7 @@
   logic [3:0][30:0] row_y;
 
   mhe_clock_gate u_gate_row (
-    .clk       (clk),
+    .clk       (unit_clk),
     .enable    (transfer | rst),
     .scan_en   (scan_en),
     .gated_clk (row_clk)
@@ -770,8 +863,9 @@
   logic [3:0][2:0]       row_copy;
   lin_kind_e             row_kind;
   logic [INDEX_BITS-1:0] row_index;
+  logic                  rows_clk;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rows_clk) begin
     if (rst) begin
       row_busy  <= 1'b0;
       row_count <= '0;
@@ -786,7 +880,7 @@
 
   // Copies of the count, one per operand of the row unit
   for (genvar j = 0; j < 4; j++) begin : g_row_copy
-    always_ff @(posedge clk) begin
+    always_ff @(posedge rows_clk) begin
       if (rst || transfer) begin
         row_copy[j] <= '0;
       end else if (row_busy) begin
@@ -795,7 +889,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rows_clk) begin
     if (transfer) begin
       row_kind  <= input_kind[1];
       row_index <= input_index[1];
@@ -805,7 +899,7 @@
   logic [30:0] row_result;
 
   mhe_linear_row u_row (
-    .clk    (clk),
+    .clk    (rows_clk),
     .x      (row_x),
     .y      (row_y),
     .count  (row_copy),
@@ -817,7 +911,27 @@
   lin_kind_e                  rows_kind [3];
   logic [2:0][INDEX_BITS-1:0] rows_index;
 
-  always_ff @(posedge clk) begin
+  // The row unit's three stages trail the count by up to three cycles
+  mhe_clock_gate u_gate_rows (
+    .clk       (unit_clk),
+    .enable    (resetting | transfer | row_busy | (rows_valid != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (rows_clk)
+  );
+
+  // Cycles since the last row left, bit k for k + 1 cycles. The mix and
+  // Jive registers load data from the rows up to six cycles behind.
+  logic [6:1] rows_tail;
+
+  always_ff @(posedge unit_clk) begin
+    if (rst) begin
+      rows_tail <= '0;
+    end else begin
+      rows_tail <= {rows_tail[5:1], rows_valid[2]};
+    end
+  end
+
+  always_ff @(posedge rows_clk) begin
     if (rst) begin
       rows_valid <= '0;
     end else begin
@@ -825,7 +939,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rows_clk) begin
     rows_count   <= {rows_count[1:0], row_count};
     rows_index   <= {rows_index[1:0], row_index};
     rows_kind[0] <= row_kind;
@@ -846,13 +960,21 @@
   logic [30:0]           y_mixed;
   logic [30:0]           mix_x;
   logic [30:0]           mix_y;
+  logic                  mix_clk;
+
+  mhe_clock_gate u_gate_mix (
+    .clk       (unit_clk),
+    .enable    (resetting | rows_valid[2] | (rows_tail[2:1] != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (mix_clk)
+  );
 
   assign mix_valid  = rows_valid[2] & rows_count[2][0];
   assign mix_column = rows_count[2][2:1];
   assign mix_kind   = rows_kind[2];
   assign mix_index  = rows_index[2];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge mix_clk) begin
     y_row_value <= row_result;
   end
 
@@ -863,9 +985,12 @@
     .y_mixed (y_mixed)
   );
 
-  always_ff @(posedge clk) begin
-    mix_x       <= x_mixed;
-    mix_y       <= y_mixed;
+  always_ff @(posedge mix_clk) begin
+    mix_x <= x_mixed;
+    mix_y <= y_mixed;
+  end
+
+  always_ff @(posedge unit_clk) begin
     ctx_wr_addr <= entry_op[mix_index].ctx_base + {4'd0, mix_column};
   end
 
@@ -875,7 +1000,7 @@
 
   assign mix_to_ctx = mix_valid & (mix_kind != OP_LAST);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       ctx_wr_en <= 1'b0;
     end else begin
@@ -895,10 +1020,20 @@
   logic [1:0]            sum_column;
   logic [INDEX_BITS-1:0] sum_index;
   logic [31:0]           sum_value;
+  logic                  jive_clk;
+
+  // Also covers the children read again, which arrive three and four
+  // cycles after their row
+  mhe_clock_gate u_gate_jive (
+    .clk       (unit_clk),
+    .enable    (resetting | rows_valid[2] | (rows_tail != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (jive_clk)
+  );
 
   assign mix_to_jive = mix_valid & (mix_kind == OP_LAST);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     if (rst) begin
       mixed_valid  <= 1'b0;
       sum_valid    <= 1'b0;
@@ -910,7 +1045,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     mixed_column <= mix_column;
     mixed_index  <= mix_index;
     sum_column   <= mixed_column;
@@ -926,7 +1061,7 @@
   logic [30:0] plain_value;
 
   mhe_linear_from_mont u_from_mont (
-    .clk    (clk),
+    .clk    (jive_clk),
     .value  (sum_value),
     .result (plain_value)
   );
@@ -935,7 +1070,7 @@
   logic [1:0][1:0]            plain_column;
   logic [1:0][INDEX_BITS-1:0] plain_index;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     if (rst) begin
       plain_valid <= '0;
     end else begin
@@ -943,7 +1078,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     plain_column <= {plain_column[0], sum_column};
     plain_index  <= {plain_index[0], sum_index};
   end
@@ -954,7 +1089,7 @@
   logic [34:0]           jive_sum;
   logic [30:0]           jive_result;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     if (rst) begin
       jive_valid <= 1'b0;
     end else begin
@@ -962,7 +1097,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge jive_clk) begin
     jive_column <= plain_column[1];
     jive_index  <= plain_index[1];
     jive_sum    <= 35'(plain_value)
@@ -982,7 +1117,7 @@
     logic [30:0] stored;
 
     mhe_clock_gate u_gate_parent (
-      .clk       (clk),
+      .clk       (unit_clk),
       .enable    ((jive_valid & (jive_column == 2'(c))) | rst),
       .scan_en   (scan_en),
       .gated_clk (parent_clk)
@@ -1000,6 +1135,16 @@
   assign level_wdata  = {4'b0000, parent};
 
   // ====================================================================
+  // Activity
+  // ====================================================================
+
+  assign unit_activity = (reset_tail != '0) | op_valid | hold_valid | ~op_ready | (entry_valid != '0) | done_valid
+                       | a_busy | (command_valid != '0) | element_valid | (input_valid != '0)
+                       | row_busy | (rows_valid != '0) | (rows_tail != '0) | (root_wait != '0)
+                       | leaf_rd_en | level_en | ctx_rd_en | leaf_return | level_return | ctx_return
+                       | root_valid | ctx_wr_en;
+
+  // ====================================================================
   // Completion
   // ====================================================================
 
diff -ruN a/rtl/mhe_sequencer.sv b/rtl/mhe_sequencer.sv
--- a/rtl/mhe_sequencer.sv	2026-12-26 21:43:58.292861393 +0000
+++ b/rtl/mhe_sequencer.sv	2026-12-26 22:53:05.830171894 +0000
@@ -7,6 +7,7 @@
 (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   scan_en,
 
   input  logic                   run,
   input  logic [3:0]             size,
@@ -80,13 +81,42 @@
   endfunction
 
   // ====================================================================
+  // Unit clock
+  // ====================================================================
+
+  // The unit clock runs while any event is due and for three cycles
+  // after the last one, which is as long as the derived registers trail
+  // the state (the candidate node is three registers behind a level).
+  // The lane frame stays on the free clock.
+  localparam int SETTLE = 3;
+
+  logic        unit_clk;
+  logic        unit_activity;
+  logic [1:0]  settle;
+
+  mhe_clock_gate u_gate_unit (
+    .clk       (clk),
+    .enable    (rst | unit_activity | (settle != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (unit_clk)
+  );
+
+  always_ff @(posedge unit_clk) begin
+    if (rst || unit_activity) begin
+      settle <= 2'(SETTLE);
+    end else begin
+      settle <= settle - 2'd1;
+    end
+  end
+
+  // ====================================================================
   // Run and size
   // ====================================================================
 
   logic        run_q;
   logic [3:0]  size_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       run_q  <= 1'b0;
       size_q <= SIZE_RESET;
@@ -127,6 +157,7 @@
   logic [1:0]            fill_root_issue;
   logic [1:0]            fill_root_taken;
   logic [1:0]            fill_busy;
+  logic [1:0]            fill_walk;
 
   logic [7:0]            done_position;
   logic                  port_idle;
@@ -135,8 +166,9 @@
 
   for (genvar f = 0; f < 2; f++) begin : g_fill
     mhe_sequencer_fill u_fill (
-      .clk            (clk),
+      .clk            (unit_clk),
       .rst            (rst),
+      .scan_en        (scan_en),
       .run_now        (run_q),
       .run_next       (run),
       .start          (fill_start[f]),
@@ -166,7 +198,8 @@
       .drained        (fill_drained[f]),
       .root_issue     (fill_root_issue[f]),
       .root_taken     (fill_root_taken[f]),
-      .busy           (fill_busy[f])
+      .busy           (fill_busy[f]),
+      .walk_event     (fill_walk[f])
     );
   end
 
@@ -203,7 +236,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       load_slot   <= 1'b0;
       load_new    <= 1'b1;
@@ -242,7 +275,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       leaf_limit <= '0;
     end else begin
@@ -261,7 +294,7 @@
   logic        root_ok;
 
   // Retirement clears a whole fill, so it is taken from a register.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       fill_retire <= '0;
     end else begin
@@ -270,7 +303,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       oldest <= 1'b0;
     end else if (fill_start[0] && !fill_active[1]) begin
@@ -349,6 +382,9 @@
   logic [SLOT_COUNT-1:0]  slot_busy;
   logic [SLOT_COUNT-1:0]  due_request;
   logic [SLOT_COUNT-1:0]  free_request;
+  logic [SLOT_COUNT-1:0]  slot_turn;
+  logic                   slot_clk;
+  logic                   issue_clk;
 
   logic [LANES-1:0][3:0]  pending;
 
@@ -384,6 +420,14 @@
   assign build_due   = issue_state == ISSUE_BUILD && pick_kind == PICK_DUE;
   assign build_first = issue_state == ISSUE_BUILD && pick_kind == PICK_FIRST;
 
+  // Slot clock, for the slot registers and the done returns
+  mhe_clock_gate u_gate_slot (
+    .clk       (unit_clk),
+    .enable    (rst | done_valid | done_q | (issue_state == ISSUE_BUILD) | (slot_turn != '0)),
+    .scan_en   (scan_en),
+    .gated_clk (slot_clk)
+  );
+
   for (genvar i = 0; i < SLOT_COUNT; i++) begin : g_slot
     localparam int LANE  = i / 4;
     localparam int GROUP = (i / 2) % 2;
@@ -399,8 +443,9 @@
     assign slot_busy[i]    = slot_state[i] != SLOT_FREE;
     assign due_request[i]  = slot_state[i] == SLOT_DUE;
     assign free_request[i] = slot_state[i] == SLOT_FREE && window_open[LANE] && in_window;
+    assign slot_turn[i]    = slot_start[i] || (result_ready[LANE] && in_window && slot_state[i] == SLOT_RUN);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge slot_clk) begin
       if (rst) begin
         slot_state[i] <= SLOT_FREE;
       end else if (slot_start[i]) begin
@@ -416,7 +461,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge slot_clk) begin
       if (slot_start[i]) begin
         slot_round[i] <= slot_round[i] + 4'd1;
       end else if (build_first && pick_slot == 4'(i)) begin
@@ -435,15 +480,21 @@
     assign issue_here = (build_due || build_first) && pick_slot[3:2] == 2'(k);
     assign done_here  = done_q && !done_root && done_lane == 2'(k);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
       if (rst) begin
         lane_start[k]  <= 1'b0;
         lane_hashes[k] <= '0;
-        pending[k]     <= '0;
       end else begin
         lane_start[k]  <= |slot_start[4*k +: 4];
         lane_hashes[k] <= slot_start[4*k +: 2] | slot_start[4*k+2 +: 2];
-        pending[k]     <= pending[k] + 4'(issue_here) - 4'(done_here);
+      end
+    end
+
+    always_ff @(posedge slot_clk) begin
+      if (rst) begin
+        pending[k] <= '0;
+      end else begin
+        pending[k] <= pending[k] + 4'(issue_here) - 4'(done_here);
       end
     end
   end
@@ -459,7 +510,7 @@
   // the candidate is not refreshed in the two cycles after it is taken.
   assign next_candidate_fill = fill_best_valid[oldest] ? oldest : !oldest;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       candidate_valid <= 1'b0;
       candidate_hold  <= 1'b0;
@@ -469,7 +520,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     candidate_fill  <= next_candidate_fill;
     candidate_level <= fill_best_level[next_candidate_fill];
     candidate_index <= fill_best_index[next_candidate_fill];
@@ -488,8 +539,19 @@
   logic [7:0]  node_position;
   logic        node_leaf;
   lin_op_t     op_next;
+  logic        pick_event;
 
-  always_ff @(posedge clk) begin
+  // Issue clock. The picker holds in ISSUE_PICK until a request appears.
+  assign pick_event = (due_request != '0) || root_ok || (candidate_valid && free_request != '0);
+
+  mhe_clock_gate u_gate_issue (
+    .clk       (unit_clk),
+    .enable    (rst | (issue_state != ISSUE_PICK) | pick_event),
+    .scan_en   (scan_en),
+    .gated_clk (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
     if (rst) begin
       issue_state <= ISSUE_PICK;
       op_valid    <= 1'b0;
@@ -532,7 +594,7 @@
   end
 
   // Node of the op
-  always_ff @(posedge clk) begin
+  always_ff @(posedge issue_clk) begin
     if (issue_state == ISSUE_SELECT) begin
       unique case (pick_kind)
         PICK_FIRST: begin
@@ -592,7 +654,7 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge issue_clk) begin
     if (issue_state == ISSUE_BUILD) begin
       op <= op_next;
     end
@@ -601,7 +663,7 @@
   assign fill_root_issue[0] = take_root && !pick_root_fill;
   assign fill_root_issue[1] = take_root && pick_root_fill;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       roots_out <= '0;
     end else begin
@@ -613,7 +675,7 @@
   // Done returns
   // ====================================================================
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge slot_clk) begin
     if (rst) begin
       done_q <= 1'b0;
     end else begin
@@ -621,7 +683,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge slot_clk) begin
     done_tag_q <= done_tag;
   end
 
@@ -634,12 +696,27 @@
   assign fill_done_set[1] = done_q && done_last && done_tag_q[TAG_FILL];
 
   // ====================================================================
+  // Activity
+  // ====================================================================
+
+  // Everything that can change a register of the unit clock, from
+  // registers of this unit and of its neighbours. A leaf is seen while
+  // it is held at the port, so it is always ahead of its write. Fill
+  // events that start here are seen through the issue state and the
+  // done and root returns.
+  assign unit_activity = (fill_walk != '0) || (fill_retire != '0) || (fill_root_ready != '0)
+                      || (slot_busy != '0) || (pending != '0) || (lane_start != '0)
+                      || issue_state != ISSUE_PICK || candidate_valid || candidate_hold
+                      || roots_out != '0 || done_q || done_valid || root_taken
+                      || leaf_held || run != run_q;
+
+  // ====================================================================
   // Busy
   // ====================================================================
 
   // A leaf being written is counted, because busy trails the fill state
   // by a cycle and the port no longer holds the word.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (rst) begin
       busy <= 1'b0;
     end else begin
diff -ruN a/rtl/mhe_sequencer_fill.sv b/rtl/mhe_sequencer_fill.sv
--- a/rtl/mhe_sequencer_fill.sv	2026-12-26 21:43:58.292970828 +0000
+++ b/rtl/mhe_sequencer_fill.sv	2026-12-26 22:53:05.830648519 +0000
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // Loading
   input  logic        run_now,
@@ -43,7 +44,8 @@
   input  logic        root_issue,
   input  logic        root_taken,
 
-  output logic        busy
+  output logic        busy,
+  output logic        walk_event
 );
 
   // Out-of-order completions are remembered over this many nodes of a
@@ -64,6 +66,9 @@
   logic [8:1][6:0]  level_index;
   logic [8:1][8:0]  finished;
   logic [8:1]       done_level;
+  logic [8:1]       level_head_done;
+
+  logic             state_clk;
 
   // ====================================================================
   // Loading
@@ -102,11 +107,33 @@
     end
   end
 
+  // ====================================================================
+  // State clock
+  // ====================================================================
+
+  // Every register on this clock loads only at one of these events. The
+  // unit sees the others at their source, so it takes only those that
+  // arise here.
+  logic sticky_set;
+  logic state_event;
+
+  assign sticky_set  = active && !closed && !run_now && !sticky;
+  assign walk_event  = loading_end || sticky_set || (level_head_done != '0);
+  assign state_event = walk_event || start || leaf || retire || root_issue || root_taken
+                    || (consume != '0) || done_set;
+
+  mhe_clock_gate u_gate_state (
+    .clk       (clk),
+    .enable    (rst | state_event),
+    .scan_en   (scan_en),
+    .gated_clk (state_clk)
+  );
+
   assign next_open      = next_active && !closed_step;
   assign next_end       = next_open && full_step;
   assign leaf_count     = leaves[7:0];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (rst || retire) begin
       active    <= 1'b0;
       closed    <= 1'b0;
@@ -128,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (rst) begin
       size <= SIZE_RESET;
     end else if (start) begin
@@ -192,7 +219,7 @@
     logic              room;
 
     // Issue pointer
-    always_ff @(posedge clk) begin
+    always_ff @(posedge state_clk) begin
       if (rst || retire) begin
         index <= '0;
       end else if (consume[level]) begin
@@ -204,7 +231,7 @@
     if (SPAN == 1) begin : g_single
       assign head_done = window[0];
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge state_clk) begin
         if (rst || retire) begin
           window <= '0;
         end else if (done_level[level]) begin
@@ -232,7 +259,7 @@
         end
       end
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge state_clk) begin
         if (rst || retire) begin
           window <= '0;
         end else begin
@@ -246,7 +273,9 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    assign level_head_done[level] = head_done;
+
+    always_ff @(posedge state_clk) begin
       if (rst || retire) begin
         count <= '0;
       end else if (head_done) begin
@@ -313,7 +342,7 @@
   // Roots
   // ====================================================================
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (rst || retire) begin
       roots_sent  <= '0;
       roots_taken <= '0;
