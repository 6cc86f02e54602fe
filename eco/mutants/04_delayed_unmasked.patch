--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -201,7 +201,7 @@
   assign row_error_cycle = row_error & ~reset;
 
   always_ff @(posedge clk) begin
-    error_delayed   <= row_error_cycle;
+    error_delayed   <= row_error;
     row_error_event <= row_error_cycle | error_delayed;
   end
 
