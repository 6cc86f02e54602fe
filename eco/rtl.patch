--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -181,8 +181,6 @@
       config_busy     <= 1'b0;
       take_delayed    <= 1'b0;
       commit_taken    <= 1'b0;
-      error_delayed   <= 1'b0;
-      row_error_event <= 1'b0;
     end else begin
       if (take) begin
         force_take <= 1'b0;
@@ -190,11 +188,23 @@
       config_busy     <= take | (config_busy & ~config_loaded);
       take_delayed    <= take;
       commit_taken    <= take | take_delayed;
-      error_delayed   <= row_error;
-      row_error_event <= row_error | error_delayed;
     end
   end
 
+  // Row error
+  // Stretched to two cycles for the clk_axi edge, like the stall event. The
+  // stretch has no reset, so that an error in the last cycles before a core
+  // reset still reaches STATUS, and a beat offered while the core domain is
+  // in reset is no error.
+  logic row_error_cycle;
+
+  assign row_error_cycle = row_error & ~reset;
+
+  always_ff @(posedge clk) begin
+    error_delayed   <= row_error_cycle;
+    row_error_event <= row_error_cycle | error_delayed;
+  end
+
   // Ping that took the staged set
   logic taken_load;
   logic taken_clk;
