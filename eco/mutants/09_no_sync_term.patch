--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -169,7 +169,7 @@
   logic stall_cycle;
   logic stall_delayed;
 
-  assign stall_cycle = bf_valid & ~bf_ready & ~reset & ~sync_state & needs_bank;
+  assign stall_cycle = bf_valid & ~bf_ready & ~reset & needs_bank;
 
   always_ff @(posedge clk) begin
     stall_delayed <= stall_cycle;
