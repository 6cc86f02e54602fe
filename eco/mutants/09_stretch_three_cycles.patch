--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -200,9 +200,12 @@
 
   assign row_error_cycle = row_error & ~reset;
 
+  logic error_late;
+
   always_ff @(posedge clk) begin
     error_delayed   <= row_error_cycle;
-    row_error_event <= row_error_cycle | error_delayed;
+    error_late      <= error_delayed;
+    row_error_event <= row_error_cycle | error_delayed | error_late;
   end
 
   // Ping that took the staged set
