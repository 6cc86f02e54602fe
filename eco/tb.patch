--- a/tb/wcp_tb.sv
+++ b/tb/wcp_tb.sv
@@ -2715,6 +2715,178 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Row error at a core reset and around a clear of ROW_ERROR
+  //--------------------------------------------------------------------------
+
+  localparam logic [31:0] STATUS_ROW_ERROR = 32'h4;
+
+  // Edge at which axi_bvalid last rose
+  longint bvalid_rise;
+  logic   bvalid_seen;
+
+  always @(negedge clk_core) begin
+    if (axi_bvalid === 1'b1 && bvalid_seen !== 1'b1)
+      bvalid_rise = core_cycle;
+    bvalid_seen = axi_bvalid;
+  end
+
+  task automatic expect_row_error(input bit expected, input string when);
+    logic [31:0] data;
+    read_reg(ADDR_STATUS, data);
+    if (data[2] !== expected)
+      fail($sformatf("%s: STATUS reads %h, ROW_ERROR should be %0d", when, data, expected));
+  endtask
+
+  // Beats sent back to back from the current edge, the one at index error
+  // with bf_row_last set on a beat other than 255. Gives the edge that
+  // accepted that beat and the edge that accepted the last one.
+  task automatic row_error_beats(input int count, input int error, output longint error_edge,
+                                 output longint last_edge);
+    error_edge = -1;
+    for (int index = 0; index < count; index++) begin
+      if (track_beat + index >= 255)
+        fail("row_error_beats: the row would reach beat 255");
+      send_beat(0, index == error, 1'b0, 64'h0);
+      if (index == error)
+        error_edge = core_cycle;
+    end
+    last_edge = core_cycle;
+  endtask
+
+  // A clear of ROW_ERROR takes effect at the clk_axi edge C at which its
+  // axi_bvalid rises. A row error accepted at C - 2 or later leaves the bit
+  // set, or sets it again, and one accepted at C - 3 or earlier is cleared.
+  // From an idle slave, C is 6 clk_core edges after the write is presented.
+  task automatic row_error_clear_case(input int offset);
+    longint start;
+    longint error_edge;
+    longint last_edge;
+    string  when;
+
+    when = $sformatf("row error at C%s%0d", offset < 0 ? "" : "+", offset);
+    write_reg(ADDR_STATUS, STATUS_ROW_ERROR);
+    expect_row_error(1'b0, {when, ", before the clear"});
+    wait_core(4);
+    to_axi_edge();
+    start = core_cycle;
+    fork
+      write_reg(ADDR_STATUS, STATUS_ROW_ERROR);
+      row_error_beats(8, 5 + offset, error_edge, last_edge);
+    join
+    if (bvalid_rise != start + 6 || last_edge != start + 8)
+      fail($sformatf("%s: the clear took effect %0d edges and the last beat was taken %0d edges after the start, not 6 and 8",
+                     when, bvalid_rise - start, last_edge - start));
+    wait_core(2 * STATUS_LAG);
+    $display("row_error: error accepted %0d edges after the clear took effect", error_edge - bvalid_rise);
+    expect_row_error(error_edge - bvalid_rise >= -2, when);
+  endtask
+
+  // rst_core_n falls just after edge E0, so the core domain enters reset at
+  // R = E0 + 4. Beats are taken back to back at E0 + 1 to R, with the row
+  // error on the beat taken at R + error_at, and from R on a beat with
+  // bf_row_last set on beat 4 is offered for six cycles. That beat is not
+  // taken and is no row error. With with_axi, rst_axi_n falls with rst_core_n
+  // for its minimum length, and ROW_ERROR must read 0 after both resets.
+  task automatic row_error_reset_case(input bit has_error, input int error_at, input bit axi_after, input bit with_axi,
+                                      output bit seen);
+    longint axi_edge;
+    longint start;
+    longint reset_edge;
+    longint error_edge;
+    longint last_edge;
+    bit     ready_in_reset;
+    bit     expected;
+    logic [31:0] data;
+    string  when;
+
+    when = $sformatf("%s, R+1 %s clk_axi edge, %s", has_error ? $sformatf("row error at R%s", error_at < 0 ? "-1" : "") :
+                     "no row error before R", axi_after ? "a" : "no", with_axi ? "core and AXI reset" : "core reset alone");
+    wait_idle_input(2 * STATUS_LAG);
+    if (track_discard || track_beat != 0 || sample_bf_ready !== 1'b1)
+      fail($sformatf("%s: the ingress is not at a first beat with a bank free", when));
+    write_reg(ADDR_STATUS, STATUS_ROW_ERROR);
+    expect_row_error(1'b0, {when, ", before the reset"});
+
+    to_axi_edge();
+    axi_edge = core_cycle;
+    if (axi_after)
+      core_tick();
+    start = core_cycle;
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES);
+      begin
+        if (with_axi)
+          pulse_axi_reset(AXI_RESET_CYCLES);
+      end
+      begin
+        row_error_beats(4, has_error ? 3 + error_at : -1, error_edge, last_edge);
+        bf_valid = 1'b1;
+        bf_data = 64'h0;
+        bf_row_last = 1'b1;
+        bf_ping_last = 1'b0;
+        core_tick();
+        ready_in_reset = sample_bf_ready;
+        reset_edge = core_cycle - 1;
+        wait_core(5);
+        bf_valid = 1'b0;
+        bf_row_last = 1'b0;
+      end
+    join
+
+    // The case as seen at the ports
+    seen = 1'b1;
+    if (last_edge != start + 4 || ready_in_reset !== 1'b0) begin
+      fail($sformatf("%s: beats taken up to %0d edges after E0, bf_ready %b after it, expected 4 and 0",
+                     when, last_edge - start, ready_in_reset));
+      seen = 1'b0;
+    end
+    if (has_error && error_edge - reset_edge != error_at) begin
+      fail($sformatf("%s: the row error was accepted %0d edges after R", when, error_edge - reset_edge));
+      seen = 1'b0;
+    end
+    if (axi_phase(reset_edge + 1, axi_edge) != axi_after) begin
+      fail($sformatf("%s: R+1 is on the wrong clk_axi phase", when));
+      seen = 1'b0;
+    end
+
+    core_tick();
+    wait_core(CORE_RELEASE_LAG + STATUS_LAG);
+    expected = has_error && !with_axi;
+    read_reg(ADDR_STATUS, data);
+    $display("row_error: %s: ROW_ERROR reads %0d after the reset", when, data[2]);
+    if (data[2] !== expected)
+      fail($sformatf("%s: STATUS reads %h after the reset, ROW_ERROR should be %0d", when, data, expected));
+    send_sync();
+  endtask
+
+  task automatic run_row_error_reset();
+    bit seen;
+    int cases;
+
+    reset_all();
+    gaps_on = 1'b0;
+    bp_mode = 0;
+    send_sync();
+
+    // Around a clear, then the rest of the row and ping
+    for (int offset = -4; offset <= 1; offset++)
+      row_error_clear_case(offset);
+    for (int beat = track_beat; beat < 256; beat++)
+      send_beat(0, beat == 255, beat == 255, 64'h0);
+    wait_records(100000);
+
+    // At a core reset
+    cases = 0;
+    for (int with_axi = 0; with_axi < 2; with_axi++)
+      for (int axi_after = 0; axi_after < 2; axi_after++)
+        for (int kind = 0; kind < 3; kind++) begin
+          row_error_reset_case(kind < 2, kind - 1, axi_after, with_axi, seen);
+          cases += seen;
+        end
+    $display("row_error: %0d of 12 core reset cases placed as planned", cases);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
 
@@ -2732,6 +2904,7 @@
       "stall":      run_stall();
       "stall_random": run_stall_random();
       "stall_saturate": run_stall_saturate();
+      "row_error_reset": run_row_error_reset();
       default:      fail($sformatf("unknown test %s", name));
     endcase
   endtask
