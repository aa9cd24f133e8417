diff -ru a/rtl/mhe_pkg.sv b/rtl/mhe_pkg.sv
--- a/rtl/mhe_pkg.sv	2026-12-26 15:57:41.782815449 +0000
+++ b/rtl/mhe_pkg.sv	2026-12-26 15:57:42.020798572 +0000
@@ -43,7 +43,7 @@
   parameter logic [1:0] REG_STATUS  = 2'd2;
   parameter logic [1:0] REG_INFO    = 2'd3;
 
-  parameter logic [15:0] VERSION    = 16'h0101;
+  parameter logic [15:0] VERSION    = 16'h0102;
   parameter logic [3:0]  SIZE_RESET = 4'd8;
 
   // ====================================================================
diff -ru a/rtl/mhe_ring_node.sv b/rtl/mhe_ring_node.sv
--- a/rtl/mhe_ring_node.sv	2026-12-26 15:57:41.781574370 +0000
+++ b/rtl/mhe_ring_node.sv	2026-12-26 15:57:44.719596698 +0000
@@ -60,6 +60,7 @@
   logic              config_write;
   logic              status_write;
   logic              config_allowed;
+  logic              run_raise;
   logic              run;
   logic              run_next;
   logic [3:0]        config_size;
@@ -229,9 +230,13 @@
 
   // Sticky errors, write 1 to clear
   // A new event wins over a clear in the same cycle so it is not lost.
+  // A write that raises RUN also clears the range and pad errors. CONFIG_ERROR
+  // stays, so a CONFIG write rejected just before the raise is still seen.
+  assign run_raise = control_write & in_value[0] & ~run;
+
   assign config_error_next = (config_error     & ~(status_write & in_value[16])) | (config_write & ~config_allowed);
-  assign range_error_next  = (range_error_flag & ~(status_write & in_value[17])) | error_seen[0];
-  assign pad_error_next    = (pad_error_flag   & ~(status_write & in_value[18])) | error_seen[1];
+  assign range_error_next  = (range_error_flag & ~(status_write & in_value[17]) & ~run_raise) | error_seen[0];
+  assign pad_error_next    = (pad_error_flag   & ~(status_write & in_value[18]) & ~run_raise) | error_seen[1];
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
