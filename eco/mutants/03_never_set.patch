--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -270,7 +270,7 @@
     if (reset) begin
       stall <= 1'b0;
     end else if (stall_event) begin
-      stall <= 1'b1;
+      stall <= 1'b0;
     end else if (clear_stall) begin
       stall <= 1'b0;
     end
