--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -198,7 +198,7 @@
   // in reset is no error.
   logic row_error_cycle;
 
-  assign row_error_cycle = row_error & ~reset;
+  assign row_error_cycle = row_error;
 
   always_ff @(posedge clk) begin
     error_delayed   <= row_error_cycle;
