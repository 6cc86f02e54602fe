--- a/wcp_ingress.sv
+++ b/wcp_ingress.sv
@@ -236,4 +236,27 @@
     end
   end
 
+
+`ifdef FORMAL
+  // Starts in reset
+  logic started = 1'b0;
+  always_ff @(posedge clk) started <= 1'b1;
+  always_comb if (!started) assume (reset);
+
+  // The terms that mutants 09 and 10 drop
+  always_comb if (started) begin
+    assert (!(bf_valid & ~bf_ready & ~reset & needs_bank & sync_state));
+    assert (!(bf_valid & ~bf_ready & ~reset & ~sync_state & ~needs_bank));
+    assert (reset || !sync_state || ready_q);
+    assert (reset || sync_state || ready_q || needs_bank);
+    assert (!sync_state || (beat_count == 8'd0 && ping_first));
+  end
+
+`ifdef BAD_PROPERTY
+  always_comb if (started) assert (!(bf_valid & ~bf_ready & reset & ~sync_state & needs_bank));
+`endif
+
+  // The terms that mutant 11 drops: a witness is wanted
+  always_comb if (started) cover (bf_valid & ~bf_ready & reset & ~sync_state & needs_bank);
+`endif
 endmodule
