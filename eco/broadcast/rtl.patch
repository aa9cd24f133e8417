diff -ru a/rtl/mhe_pkg.sv b/rtl/mhe_pkg.sv
--- a/rtl/mhe_pkg.sv	2026-12-26 05:26:03.690005797 +0000
+++ b/rtl/mhe_pkg.sv	2026-12-26 05:26:03.871830374 +0000
@@ -43,7 +43,7 @@
   parameter logic [1:0] REG_STATUS  = 2'd2;
   parameter logic [1:0] REG_INFO    = 2'd3;
 
-  parameter logic [15:0] VERSION    = 16'h0100;
+  parameter logic [15:0] VERSION    = 16'h0101;
   parameter logic [3:0]  SIZE_RESET = 4'd8;
 
   // ====================================================================
diff -ru a/rtl/mhe_ring_node.sv b/rtl/mhe_ring_node.sv
--- a/rtl/mhe_ring_node.sv	2026-12-26 05:26:03.689905388 +0000
+++ b/rtl/mhe_ring_node.sv	2026-12-26 05:26:03.871998119 +0000
@@ -132,8 +132,8 @@
 
   // RUN and CONFIG into clk
   // CONFIG is taken only while the synchronized RUN is low. It is
-  // stable for a ring_clk cycle before RUN rises and is frozen while
-  // RUN is high, so the core never sees a partly changed size.
+  // stable for a ring_clk cycle before RUN rises and does not change
+  // while RUN is high, so the core never sees a partly changed size.
   mhe_sync u_run_sync (
     .clk      (clk),
     .async_in (run),
@@ -218,7 +218,11 @@
   assign config_write  = execute & in_write & (in_register == REG_CONFIG);
   assign status_write  = execute & in_write & (in_register == REG_STATUS);
 
-  assign config_allowed = ~run & (in_value[3:0] >= 4'd1) & (in_value[3:0] <= 4'd8);
+  // While RUN is 1, CONFIG takes only a write of the size it holds, which
+  // leaves every bit as it is (release 1.1), so the size crossing still
+  // sees no change while RUN is high.
+  assign config_allowed = (~run | (in_value[3:0] == config_size))
+                        & (in_value[3:0] >= 4'd1) & (in_value[3:0] <= 4'd8);
 
   assign run_next         = control_write ? in_value[0] : run;
   assign config_size_next = (config_write && config_allowed) ? in_value[3:0] : config_size;
