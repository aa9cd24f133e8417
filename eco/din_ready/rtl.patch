diff -ruN a/rtl/mhe_din.sv b/rtl/mhe_din.sv
--- a/rtl/mhe_din.sv
+++ b/rtl/mhe_din.sv
@@ -27,7 +27,6 @@
   localparam int ELEMENTS = 4;
 
   logic         in_valid;
-  logic         in_valid_hold;
   logic [127:0] in_data;
   logic         in_move;
 
@@ -41,7 +40,11 @@
   logic [127:0] tail;
   logic         pop;
   logic         pop_q;
+  logic         taken;
+  logic         held;
   logic [2:0]   committed;
+  logic         ready_idle;
+  logic         ready_taken;
 
   logic         stage_clk;
 
@@ -135,13 +138,20 @@
   // ====================================================================
 
   // Ready is cleared by port_rst first and held low through the core
-  // reset behind it. A word possibly taken this cycle is counted as
-  // taken, which keeps din_valid out of the ready path.
-  assign in_valid_hold = din_ready | (in_valid & ~in_move);
+  // reset behind it. A word is taken at an edge where din_ready and
+  // din_valid are both high, and only a taken word counts against the
+  // skid entries and the leaf limit, so ready stays high while a leaf can
+  // still be taken. Both outcomes are formed from registered state, and
+  // din_valid picks one in the last gate before the register.
+  assign taken = din_ready & din_valid;
+  assign held  = in_valid & ~in_move;
 
   // The limit trails the leaf writes by one cycle, so the word written
   // at the last edge is still counted against it.
-  assign committed = 3'(count) + 3'(in_valid) + 3'(din_ready) + 3'(pop_q);
+  assign committed = 3'(count) + 3'(in_valid) + 3'(pop_q);
+
+  assign ready_idle  = ~(held & (count_next == 2'd2)) & (committed < leaf_limit);
+  assign ready_taken = (count_next != 2'd2) & (committed + 3'd1 < leaf_limit);
 
   always_ff @(posedge stage_clk) begin
     if (rst) begin
@@ -155,7 +165,7 @@
     if (port_rst || rst) begin
       din_ready <= 1'b0;
     end else begin
-      din_ready <= ~(in_valid_hold & (count_next == 2'd2)) & (committed < leaf_limit);
+      din_ready <= taken ? ready_taken : ready_idle;
     end
   end
 
