--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -173,7 +173,7 @@
 
   always_ff @(posedge clk) begin
     stall_delayed <= stall_cycle;
-    stall_event   <= stall_cycle | stall_delayed;
+    stall_event   <= stall_cycle;
   end
 
   always_ff @(posedge clk) begin
