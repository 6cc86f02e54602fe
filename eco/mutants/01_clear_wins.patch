--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -269,10 +269,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       stall <= 1'b0;
-    end else if (stall_event) begin
-      stall <= 1'b1;
     end else if (clear_stall) begin
       stall <= 1'b0;
+    end else if (stall_event) begin
+      stall <= 1'b1;
     end
   end
 
