--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -179,7 +179,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       stall_count <= 16'd0;
-    end else if (stall_cycle && !stall_delayed && stall_count != 16'hFFFF) begin
+    end else if (stall_cycle && stall_count != 16'hFFFF) begin
       stall_count <= stall_count + 16'd1;
     end
   end
