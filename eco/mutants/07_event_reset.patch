--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -202,7 +202,7 @@
 
   always_ff @(posedge clk) begin
     error_delayed   <= row_error_cycle;
-    row_error_event <= row_error_cycle | error_delayed;
+    row_error_event <= reset ? 1'b0 : row_error_cycle | error_delayed;
   end
 
   // Ping that took the staged set
