--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -152,7 +152,7 @@
   assign write_register  = write_execute && write_enable;
   assign write_commit    = write_register && write_addr == ADDR_CTRL && write_data[0];
   assign clear_row_error = write_register && write_addr == ADDR_STATUS && write_data[2];
-  assign clear_stall     = write_register && write_addr == ADDR_STATUS && write_data[4];
+  assign clear_stall     = write_register && write_addr == ADDR_STATUS && write_data[2];
   assign write_roll      = write_register && write_addr == ADDR_ROLL;
   assign write_threshold = write_register && write_addr == ADDR_THRESHOLD;
   assign write_coef      = write_register && write_to_coef;
