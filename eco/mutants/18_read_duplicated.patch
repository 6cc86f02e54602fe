--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -346,7 +346,7 @@
         ADDR_THRESHOLD: register_data[11:0] = shadow_threshold;
         ADDR_INFO:      register_data[15:0] = {ITERATIONS, ITERATIONS};
         ADDR_PINGS:     register_data[11:0] = core_ping_number;
-        ADDR_STALLS:    register_data[15:0] = core_stall_count;
+        ADDR_STALLS:    register_data = {2{core_stall_count}};
         default:        register_listed = 1'b0;
       endcase
     end
