--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -96,8 +96,7 @@
       ADDR_ROLL,
       ADDR_THRESHOLD,
       ADDR_INFO,
-      ADDR_PINGS,
-      ADDR_STALLS: write_listed = 1'b1;
+      ADDR_PINGS: write_listed = 1'b1;
       default:    write_listed = write_to_gain || write_to_coef;
     endcase
   end
