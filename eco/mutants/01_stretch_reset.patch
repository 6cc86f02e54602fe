--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -201,8 +201,13 @@
   assign row_error_cycle = row_error & ~reset;
 
   always_ff @(posedge clk) begin
-    error_delayed   <= row_error_cycle;
-    row_error_event <= row_error_cycle | error_delayed;
+    if (reset) begin
+      error_delayed   <= 1'b0;
+      row_error_event <= 1'b0;
+    end else begin
+      error_delayed   <= row_error_cycle;
+      row_error_event <= row_error_cycle | error_delayed;
+    end
   end
 
   // Ping that took the staged set
