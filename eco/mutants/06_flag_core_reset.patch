--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -267,7 +267,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (core_reset) begin
       stall <= 1'b0;
     end else if (stall_event) begin
       stall <= 1'b1;
