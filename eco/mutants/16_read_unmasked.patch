--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -329,7 +329,7 @@
   assign core_ping_number = core_reset ? '0 : ping_number;
   assign core_sync_state  = !core_reset && sync_state;
   assign core_config_busy = !core_reset && config_busy;
-  assign core_stall_count = core_reset ? '0 : stall_count;
+  assign core_stall_count = stall_count;
   assign status_word      = {4'd0, core_taken_ping, 11'd0, stall, core_sync_state, row_error, core_config_busy, commit_pending};
 
   always_comb begin
