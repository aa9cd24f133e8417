diff -ruN a/rtl/mhe_din.sv b/rtl/mhe_din.sv
--- a/rtl/mhe_din.sv
+++ b/rtl/mhe_din.sv
@@ -135,13 +135,13 @@
   // ====================================================================
 
   // Ready is cleared by port_rst first and held low through the core
-  // reset behind it. A word possibly taken this cycle is counted as
-  // taken, which keeps din_valid out of the ready path.
-  assign in_valid_hold = din_ready | (in_valid & ~in_move);
+  // reset behind it. Only a word taken at this edge counts against the
+  // skid entries and the leaf limit, not a high ready alone.
+  assign in_valid_hold = (din_ready & din_valid) | (in_valid & ~in_move);
 
   // The limit trails the leaf writes by one cycle, so the word written
   // at the last edge is still counted against it.
-  assign committed = 3'(count) + 3'(in_valid) + 3'(din_ready) + 3'(pop_q);
+  assign committed = 3'(count) + 3'(in_valid) + 3'(din_ready & din_valid) + 3'(pop_q);
 
   always_ff @(posedge stage_clk) begin
     if (rst) begin
