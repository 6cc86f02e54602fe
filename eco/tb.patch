--- a/design.json
+++ b/design.json
@@ -78,8 +78,8 @@
       "+test=reset_core +case=smoke +seed=7",
       "+test=reset_axi +seed=8",
       "+test=reset_min +seed=9",
-      "+test=fbus +seed=10",
-      "+test=axi +seed=11"
+      "+test=axi,fbus +seed=11",
+      "+test=stall,stall_random +seed=13"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/long_runs.sh
+++ b/tb/long_runs.sh
@@ -10,9 +10,12 @@
 period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")
 
 # Pings of 4,112 rows reach the last gain breakpoint and the row counter's
-# saturation, and take about 1.07 million cycles each.
+# saturation, and take about 1.07 million cycles each. STALLS stops at 65,535
+# rows that waited at their first beat. One-row pings that each wait take
+# about 261 cycles, 17.1 million cycles in all.
 runs=(
   "+test=long +case=long_curve +seed=12"
+  "+test=stall_saturate +seed=15"
 )
 
 mkdir -p "$out"
--- a/tb/wcp_tb.sv
+++ b/tb/wcp_tb.sv
@@ -55,6 +55,7 @@
   localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
   localparam logic [11:0] ADDR_INFO      = 12'h014;
   localparam logic [11:0] ADDR_PINGS     = 12'h018;
+  localparam logic [11:0] ADDR_STALLS    = 12'h01C;
   localparam logic [11:0] ADDR_COEF      = 12'h040;
   localparam logic [11:0] ADDR_GAIN      = 12'h400;
   localparam logic [31:0] ID_VALUE       = 32'h5743_5001;
@@ -80,6 +81,10 @@
 
   localparam int ROWS_PER_S_LIMIT = 390000;
 
+  localparam logic [31:0] STATUS_STALL  = 32'h10;
+  localparam int          STALLS_MAX    = 65535;
+  localparam int          STATUS_LAG    = 8;
+
   // Run settings
   real         period_ns;
   string       test_name;
@@ -200,6 +205,7 @@
   logic [1:0]  sample_rresp;
   logic        sample_rst_axi_n;
   logic        sample_bf_ready;
+  longint      read_accept_cycle;
 
   always @(negedge clk_core) begin
     sample_bf_ready = bf_ready;
@@ -213,6 +219,8 @@
       sample_rdata = axi_rdata;
       sample_rresp = axi_rresp;
       sample_rst_axi_n = rst_axi_n;
+      if (axi_arvalid && axi_arready)
+        read_accept_cycle = core_cycle;
     end
   end
 
@@ -563,6 +571,18 @@
   longint measure_first_cycle;
   longint measure_last_cycle;
 
+  // Stalls seen at the ports. The row starts are cleared by a core reset like
+  // STALLS, and the waits are kept for STATUS.STALL, which lives on the AXI side.
+  bit     stall_waiting;
+  longint stall_row_starts[$];
+  longint stall_wait_starts[$];
+  longint stall_wait_ends[$];
+  bit     stall_pulse;
+  longint stall_pulse_cycle;
+  int     stall_later_rows;
+  int     stall_reads_open;
+  bit     bp_pulse_once;
+
   function automatic bit row_opens_bank(input int row);
     return row == 0 || (row >= 47 && row % 32 == 15);
   endfunction
@@ -575,6 +595,8 @@
       track_last_row = 1'b0;
       pings_ended = 0;
       ping_rows.delete();
+      stall_waiting = 1'b0;
+      stall_row_starts.delete();
     end else begin
       if (checks_on && core_active() && bf_ready !== 1'b1) begin
         if (track_discard)
@@ -595,8 +617,24 @@
           measure_last_cycle = core_cycle;
         end
       end
+
+      // Stall events: a first beat held once the ingress is in step
+      if (core_active() && !track_discard && track_beat == 0 && bf_valid === 1'b1 && bf_ready === 1'b0) begin
+        if (!stall_waiting) begin
+          stall_waiting = 1'b1;
+          if (track_row != 0)
+            stall_later_rows++;
+          stall_row_starts.push_back(core_cycle);
+          stall_wait_starts.push_back(core_cycle);
+          stall_wait_ends.push_back(core_cycle);
+        end else begin
+          stall_wait_ends[stall_wait_ends.size() - 1] = core_cycle;
+        end
+      end
+
       if (bf_valid && bf_ready) begin
         accepted_beats++;
+        stall_waiting = 1'b0;
         if (track_discard) begin
           if (bf_ping_last)
             track_discard = 1'b0;
@@ -695,6 +733,24 @@
           rec_ready = 1'b1;
         end
       end
+      // Low while bp_hold is set. With stall_pulse, a waiting first beat also
+      // gets a one-cycle release every 16 cycles: one record leaves, so the
+      // reader can finish one bank and the next row must wait again.
+      // bp_pulse_once asks for a single such release.
+      3: begin
+        if (stall_pulse && stall_waiting && core_cycle - stall_pulse_cycle >= 16) begin
+          stall_pulse_cycle = core_cycle;
+          rec_ready = 1'b1;
+        end else if (bp_pulse_once) begin
+          bp_pulse_once = 1'b0;
+          rec_ready = 1'b1;
+        end else begin
+          rec_ready = !bp_hold;
+        end
+      end
+      // Driven by the test itself
+      4: begin
+      end
       default: begin
         if (bp_hold)
           rec_ready = 1'b0;
@@ -1751,7 +1807,7 @@
     logic [1:0] response;
     int status;
     logic [31:0] coef_values[16];
-    logic [11:0] unlisted[10] = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hBFC, 12'hFFC};
+    logic [11:0] unlisted[9] = '{12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hBFC, 12'hFFC};
 
     reset_all();
     read_info();
@@ -1763,6 +1819,7 @@
     expect_reg(ADDR_ROLL, 32'h0, 32'hFFFF_FFFF);
     expect_reg(ADDR_THRESHOLD, 32'd256, 32'hFFFF_FFFF);
     expect_reg(ADDR_PINGS, 32'h0, 32'hFFFF_FFFF);
+    expect_reg(ADDR_STALLS, 32'h0, 32'hFFFF_FFFF);
     for (int tap = 0; tap < 16; tap++)
       expect_reg(ADDR_COEF + 12'(4 * tap), 32'd64, 32'hFFFF_FFFF);
 
@@ -1785,6 +1842,13 @@
     read_info();
     expect_reg(ADDR_PINGS, 32'h0, 32'hFFFF_FFFF);
 
+    // STALLS is read-only and answers OKAY to a write
+    axi_write(ADDR_STALLS, 32'hFFFF_FFFF, response, status);
+    if (status != AXI_DONE || response !== RESP_OKAY)
+      fail($sformatf("write of STALLS: status %0d response %b, not OKAY", status, response));
+    expect_reg(ADDR_STALLS, 32'h0, 32'hFFFF_FFFF);
+    expect_reg(ADDR_STATUS, 32'h8, 32'hFFFF_FFFF);
+
     // ROLL saturation and sign extension; the written word is taken as a
     // signed 32-bit value
     write_reg(ADDR_ROLL, 32'hFFFF_FFFF);
@@ -1906,9 +1970,772 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Stall status and count
+  //--------------------------------------------------------------------------
+
+  bit     stall_row_error;
+  longint stall_error_sent;
+  int     stall_long_rows;
+  bit     stall_gap;
+  longint stall_clear_presented;
+  longint stall_clear_done;
+  logic [31:0] rng_check;
+
+  function automatic longint last_wait_start();
+    if (stall_wait_starts.size() == 0)
+      return -1;
+    return stall_wait_starts[stall_wait_starts.size() - 1];
+  endfunction
+
+  // Rows counted by the bench whose first stall event came at or before a cycle
+  function automatic int stalls_by(input longint cycle);
+    int count;
+    count = stall_row_starts.size();
+    for (int index = stall_row_starts.size() - 1; index >= 0; index--) begin
+      if (stall_row_starts[index] <= cycle)
+        break;
+      count--;
+    end
+    return count;
+  endfunction
+
+  function automatic int saturated(input int count);
+    return count > STALLS_MAX ? STALLS_MAX : count;
+  endfunction
+
+  function automatic bit stall_events_between(input longint first, input longint last);
+    for (int index = stall_wait_starts.size() - 1; index >= 0; index--) begin
+      if (stall_wait_ends[index] < first)
+        return 1'b0;
+      if (stall_wait_starts[index] <= last)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A read of STALLS against the bench's count. Rows whose wait began 8 or
+  // more cycles before the read was accepted must show, and none that began
+  // after the answer may.
+  task automatic check_stalls(input string when);
+    logic [31:0] data;
+    logic [1:0] response;
+    int status;
+    int low;
+    int high;
+    axi_read(ADDR_STALLS, data, response, status);
+    low = saturated(stalls_by(read_accept_cycle - STATUS_LAG));
+    high = saturated(stalls_by(core_cycle));
+    if (low != high)
+      stall_reads_open++;
+    if (status != AXI_DONE || response !== RESP_OKAY)
+      fail($sformatf("%s: read of STALLS: status %0d response %b, not OKAY", when, status, response));
+    else if ($isunknown(data) || data[31:16] != 16'h0 || data[15:0] < low || data[15:0] > high)
+      fail($sformatf("%s: STALLS reads %h, the bench counted %0d to %0d rows", when, data, low, high));
+  endtask
+
+  // A read of STATUS.STALL against the waits seen since the last clear
+  task automatic check_stall_bit(input string when);
+    logic [31:0] data;
+    logic [1:0] response;
+    int status;
+    bit must_set;
+    bit may_set;
+    axi_read(ADDR_STATUS, data, response, status);
+    must_set = stall_events_between(stall_clear_done + 1, read_accept_cycle - STATUS_LAG);
+    may_set = stall_events_between(stall_clear_presented - STATUS_LAG, core_cycle);
+    if (status != AXI_DONE || response !== RESP_OKAY)
+      fail($sformatf("%s: read of STATUS: status %0d response %b, not OKAY", when, status, response));
+    else if ((must_set && data[4] !== 1'b1) || (!may_set && data[4] !== 1'b0))
+      fail($sformatf("%s: STATUS reads %h, with %s stall event since the last clear", when, data,
+                     must_set ? "a" : "no"));
+  endtask
+
+  task automatic expect_stall(input bit expected, input string when);
+    logic [31:0] data;
+    read_reg(ADDR_STATUS, data);
+    if (data[4] !== expected)
+      fail($sformatf("%s: STATUS reads %h, STALL should be %0d", when, data, expected));
+  endtask
+
+  task automatic read_timed(input logic [11:0] address, output logic [31:0] data, output longint presented);
+    presented = core_cycle;
+    read_reg(address, data);
+  endtask
+
+  // Waits for a first beat held for some cycles, in a wait that began after
+  // a given cycle
+  task automatic wait_held(input longint after, input int cycles);
+    int count;
+    count = 0;
+    while (!(stall_waiting && last_wait_start() > after && core_cycle - last_wait_start() >= cycles)) begin
+      core_tick();
+      count++;
+      if (count > 200000) begin
+        fail($sformatf("no first beat held after cycle %0d", after));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // Releases rec_ready for one cycle in every 16 until the held first beat
+  // is taken, and gives the cycle in which it was. Each release lets one
+  // record leave, so the reader frees no more banks than needed. The rest of
+  // the row takes 255 cycles free of stalls.
+  task automatic release_held(output longint taken);
+    int count;
+    stall_pulse = 1'b1;
+    count = 0;
+    while (stall_waiting) begin
+      core_tick();
+      count++;
+      if (count > 20000) begin
+        fail("held first beat not taken after releases of rec_ready");
+        finish_bench();
+      end
+    end
+    stall_pulse = 1'b0;
+    taken = core_cycle - 1;
+  endtask
+
+  task automatic check_quiet(input longint taken, input string when);
+    if (last_wait_start() > taken)
+      fail($sformatf("%s: a first beat waited %0d cycles after the last was taken, before the checks ended",
+                     when, last_wait_start() - taken));
+  endtask
+
+  // One-row pings of zero data, or pings of random length. The first ping
+  // after stall_row_error is set has bf_row_last on beat 100, one ping of
+  // stall_long_rows rows is sent once that is set, and no ping starts while
+  // stall_gap is set.
+  task automatic stall_traffic(input bit random_rows, input int salt);
+    logic [31:0] value;
+    int ping;
+    ping = 0;
+    send_sync();
+    while (!traffic_stop && !traffic_abort) begin
+      while (stall_gap && !traffic_abort)
+        core_tick();
+      if (stall_row_error) begin
+        for (int beat = 0; beat < 256 && !traffic_abort; beat++)
+          send_beat(0, beat == 100, beat == 255, 64'h0);
+        stall_error_sent = core_cycle;
+        stall_row_error = 1'b0;
+      end else if (stall_long_rows > 0) begin
+        send_ping(stall_long_rows, 0, 0, -1);
+        stall_long_rows = 0;
+      end else if (random_rows) begin
+        // Long pings send zero data: their samples would each need a release
+        // of rec_ready and make every wait last tens of thousands of cycles.
+        value = next_random(rng_data);
+        if (value[5:0] == 0)
+          send_ping(40 + value[12:8] % 24, 0, 0, -1);
+        else if (value[5:3] == 0)
+          send_ping(2 + value[12:8] % 11, 1, salt + ping * 3, -1);
+        else
+          send_ping(1, 1, salt + ping * 3, -1);
+      end else begin
+        send_ping(1, 0, 0, -1);
+      end
+      ping++;
+    end
+    bf_valid = 1'b0;
+    traffic_done = 1'b1;
+  endtask
+
+  task automatic start_stall_traffic(input bit random_rows, input int salt);
+    traffic_stop = 1'b0;
+    traffic_abort = 1'b0;
+    traffic_done = 1'b0;
+    fork
+      stall_traffic(random_rows, salt);
+    join_none
+  endtask
+
+  task automatic stop_stall_traffic();
+    traffic_stop = 1'b1;
+    stall_pulse = 1'b0;
+    bp_hold = 1'b0;
+    bp_mode = 0;
+    wait (traffic_done);
+    core_tick();
+    wait_idle_input(10);
+    wait_records(100000);
+    wait_core(2 * STATUS_LAG);
+  endtask
+
+  // Phase of a clk_core cycle: 1 if it begins at a clk_axi edge, 0 if it
+  // ends at one
+  function automatic int axi_phase(input longint cycle, input longint axi_cycle);
+    return (cycle - axi_cycle) % 2 == 0 ? 1 : 0;
+  endfunction
+
+  // One-row pings of zero data with rec_ready low, until a first beat finds
+  // both banks taken for a while with bf_valid low
+  task automatic block_first_beat();
+    for (int count = 0; count < 40; count++) begin
+      wait_idle_input(64);
+      if (sample_bf_ready === 1'b0 && !track_discard && track_beat == 0)
+        return;
+      send_ping(1, 0, 0, -1);
+    end
+    fail("rec_ready held low, yet no first beat found both banks taken");
+    finish_bench();
+  endtask
+
+  // Waits of one and two cycles at both clk_axi phases, each after a clear
+  // of STALL. With both banks taken, one cycle of rec_ready lets a record
+  // leave and the reader then frees a bank. Every try measures at bf_ready
+  // how many cycles that takes, and the next try presents its first beat one
+  // or two cycles before the bank is free.
+  task automatic stall_short_waits();
+    logic [3:0] seen;
+    int     latency;
+    int     target_length;
+    int     target_phase;
+    int     length;
+    int     phase;
+    int     present_delay;
+    int     tries;
+    int     waits_before;
+    longint axi_cycle;
+    longint release_cycle;
+    longint present_cycle;
+    bit     released;
+
+    bp_mode = 4;
+    rec_ready = 1'b0;
+    gaps_on = 1'b0;
+    no_samples = 1'b1;
+    latency = -1;
+    seen = '0;
+    for (tries = 0; tries < 24 && !(&seen); tries++) begin
+      block_first_beat();
+      write_reg(ADDR_STATUS, STATUS_STALL);
+      expect_stall(1'b0, "cleared before a short wait");
+
+      // Next wait still missing; the first try only measures the delay
+      target_length = 0;
+      target_phase = 0;
+      for (int index = 0; index < 4 && latency >= 0 && target_length == 0; index++)
+        if (!seen[index]) begin
+          target_length = 1 + index / 2;
+          target_phase = index % 2;
+        end
+      present_delay = latency < 0 ? 80 : 4 + latency - target_length;
+
+      // Release and first beat
+      to_axi_edge();
+      axi_cycle = core_cycle;
+      if (axi_phase(core_cycle + present_delay, axi_cycle) != target_phase)
+        core_tick();
+      waits_before = stall_wait_starts.size();
+      released = 1'b0;
+      fork
+        begin
+          wait_core(4);
+          release_cycle = core_cycle;
+          rec_ready = 1'b1;
+          core_tick();
+          rec_ready = 1'b0;
+          for (int count = 0; count < 64 && !released; count++) begin
+            core_tick();
+            if (sample_bf_ready === 1'b1) begin
+              latency = core_cycle - 1 - release_cycle;
+              released = 1'b1;
+            end
+          end
+          if (!released) begin
+            fail("one cycle of rec_ready with both banks taken freed none within 64 cycles");
+            finish_bench();
+          end
+        end
+        begin
+          present_cycle = core_cycle + present_delay;
+          send_beat(present_delay, 1'b0, 1'b0, 64'h0);
+          for (int beat = 1; beat < 256; beat++)
+            send_beat(0, beat == 255, beat == 255, 64'h0);
+        end
+      join
+
+      // The wait as seen at the ports
+      length = 0;
+      phase = 0;
+      if (stall_wait_starts.size() > waits_before) begin
+        length = stall_wait_ends[waits_before] - stall_wait_starts[waits_before] + 1;
+        phase = axi_phase(stall_wait_starts[waits_before], axi_cycle);
+        if (stall_wait_starts[waits_before] != present_cycle)
+          fail($sformatf("short wait: first beat presented in cycle %0d, the wait began in %0d",
+                         present_cycle, stall_wait_starts[waits_before]));
+        if (length <= 2)
+          seen[2 * (length - 1) + phase] = 1'b1;
+      end
+      $display("stall: short wait %0d: bank free %0d cycles after one of rec_ready, first beat %0d cycles after, wait of %0d cycles at phase %0d",
+               tries, latency, present_cycle - release_cycle, length, phase);
+      expect_stall(length > 0, $sformatf("after a wait of %0d cycles at clk_axi phase %0d", length, phase));
+      check_stalls($sformatf("after a wait of %0d cycles at clk_axi phase %0d", length, phase));
+    end
+    for (int index = 0; index < 4; index++)
+      if (!seen[index])
+        fail($sformatf("no wait of %0d cycles at clk_axi phase %0d in %0d tries", 1 + index / 2, index % 2, tries));
+    bp_mode = 0;
+    wait_records(100000);
+  endtask
+
+  // A first beat presented offset cycles after rst_core_n falls, with a bank
+  // free. At one offset the beat meets the first cycle of the reset, where
+  // bf_ready falls, and that must be no stall. The offsets are swept from
+  // both clk_axi phases.
+  task automatic stall_reset_start();
+    logic [31:0] data;
+    int     met[2];
+    int     offset;
+    int     phase;
+    bit     ready_before;
+    bit     ready_at;
+    longint axi_cycle;
+    longint present_cycle;
+
+    bp_mode = 0;
+    gaps_on = 1'b0;
+    met[0] = 0;
+    met[1] = 0;
+    for (int round = 0; round < 2 * (CORE_ASSERT_LAG + 1); round++) begin
+      offset = round / 2;
+      wait_records(100000);
+      wait_idle_input(2 * STATUS_LAG);
+      if (track_discard || track_beat != 0 || sample_bf_ready !== 1'b1)
+        fail($sformatf("offset %0d: the ingress is not at a first beat with a bank free", offset));
+      write_reg(ADDR_STATUS, STATUS_STALL);
+      expect_stall(1'b0, $sformatf("offset %0d, before the core reset", offset));
+      to_axi_edge();
+      axi_cycle = core_cycle;
+      if (round % 2 == 1)
+        core_tick();
+      fork
+        pulse_core_reset(CORE_RESET_CYCLES);
+        begin
+          wait_core(offset);
+          present_cycle = core_cycle;
+          ready_before = sample_bf_ready;
+          bf_valid = 1'b1;
+          bf_data = 64'h0;
+          bf_row_last = 1'b0;
+          bf_ping_last = 1'b1;
+          core_tick();
+          ready_at = sample_bf_ready;
+          for (int count = 0; count < 100 && sample_bf_ready !== 1'b1; count++)
+            core_tick();
+          bf_valid = 1'b0;
+        end
+      join
+      phase = axi_phase(present_cycle, axi_cycle);
+      if (ready_before === 1'b1 && ready_at === 1'b0)
+        met[phase]++;
+      wait_core(CORE_RELEASE_LAG + 2);
+      expect_stall(1'b0, $sformatf("first beat presented %0d cycles after rst_core_n fell", offset));
+      read_reg(ADDR_STALLS, data);
+      if (data !== 32'h0)
+        fail($sformatf("first beat presented %0d cycles after rst_core_n fell: STALLS reads %h, not 0", offset, data));
+      if (track_discard)
+        send_sync();
+    end
+    for (phase = 0; phase < 2; phase++)
+      if (met[phase] == 0)
+        fail($sformatf("no first beat met the first cycle of a core reset at clk_axi phase %0d", phase));
+    $display("stall: first beats that met the first cycle of a core reset: %0d at phase 0, %0d at phase 1",
+             met[0], met[1]);
+  endtask
+
+  task automatic run_stall();
+    logic [1:0] response;
+    int status;
+    longint taken;
+    longint first_wait;
+    bit held_ok;
+    int count_kept;
+    int count_cleared;
+    int rows_before;
+
+    reset_all();
+    read_info();
+    write_curve();
+    expect_reg(ADDR_STATUS, 32'h8, 32'h1F);
+    check_stalls("after reset");
+    gaps_on = 1'b0;
+    no_samples = 1'b1;
+    bp_mode = 3;
+    bp_hold = 1'b1;
+    start_stall_traffic(1'b0, 0);
+
+    // A held first beat sets STALL. Every cycle of the wait is a stall
+    // event, so clears during it meet one and leave the bit set.
+    wait_held(-1, 2 * STATUS_LAG);
+    first_wait = last_wait_start();
+    expect_stall(1'b1, "first beat held");
+    check_stalls("first beat held");
+    for (int count = 0; count < 4; count++) begin
+      write_reg(ADDR_STATUS, STATUS_STALL);
+      expect_stall(1'b1, $sformatf("clear %0d during a held first beat", count));
+    end
+
+    // Reads of STATUS at offsets around a clear, down to the one that meets
+    // it. STALL is 1 both before and after such a clear, so every read must
+    // show it. A clear that won over the event would show for a cycle.
+    for (int offset = -4; offset <= 6; offset++) begin
+      logic [31:0] data;
+      to_axi_edge();
+      fork
+        begin
+          repeat (offset < 0 ? -offset : 0) axi_tick();
+          write_reg(ADDR_STATUS, STATUS_STALL);
+        end
+        begin
+          repeat (offset > 0 ? offset : 0) axi_tick();
+          read_reg(ADDR_STATUS, data);
+        end
+      join
+      if (data[4] !== 1'b1)
+        fail($sformatf("read %0d clk_axi cycles after a clear during a held first beat: STATUS reads %h",
+                       offset, data));
+    end
+    check_stalls("after clears during a held first beat");
+
+    // STALLS answers OKAY to reads and writes, and a write changes nothing
+    axi_write(ADDR_STALLS, 32'hFFFF_FFFF, response, status);
+    if (status != AXI_DONE || response !== RESP_OKAY)
+      fail($sformatf("write of all ones to STALLS: status %0d response %b, not OKAY", status, response));
+    check_stalls("after a write of all ones to STALLS");
+    axi_write(ADDR_STALLS, 32'h0, response, status);
+    if (status != AXI_DONE || response !== RESP_OKAY)
+      fail($sformatf("write of 0 to STALLS: status %0d response %b, not OKAY", status, response));
+    check_stalls("after a write of 0 to STALLS");
+    if (!stall_waiting || last_wait_start() != first_wait)
+      fail("the held first beat was taken before rec_ready went high");
+
+    // Only a 1 in bit 4 clears STALL
+    release_held(taken);
+    wait_core(STATUS_LAG + 2);
+    write_reg(ADDR_STATUS, ~STATUS_STALL);
+    expect_stall(1'b1, "after a write of all ones but bit 4");
+    write_reg(ADDR_STATUS, 32'h0);
+    expect_stall(1'b1, "after a write of 0");
+    write_reg(ADDR_STATUS, STATUS_STALL);
+    expect_stall(1'b0, "after a write of 1 to bit 4");
+    check_stalls("after the clear");
+    check_quiet(taken, "clear of STALL");
+
+    // A clear of STALL leaves ROW_ERROR set, and the other way round. The
+    // row with the early bf_row_last passes first, then a first beat waits.
+    stall_row_error = 1'b1;
+    do begin
+      wait_held(taken, 2 * STATUS_LAG);
+      held_ok = !stall_row_error && last_wait_start() > stall_error_sent;
+      if (!held_ok)
+        release_held(taken);
+    end while (!held_ok);
+    release_held(taken);
+    wait_core(STATUS_LAG + 2);
+    expect_reg(ADDR_STATUS, 32'h14, 32'h14);
+    write_reg(ADDR_STATUS, STATUS_STALL);
+    expect_reg(ADDR_STATUS, 32'h04, 32'h14);
+    check_quiet(taken, "clear of STALL with ROW_ERROR set");
+    wait_held(taken, 2 * STATUS_LAG);
+    release_held(taken);
+    wait_core(STATUS_LAG + 2);
+    expect_reg(ADDR_STATUS, 32'h14, 32'h14);
+    write_reg(ADDR_STATUS, 32'h4);
+    expect_reg(ADDR_STATUS, 32'h10, 32'h14);
+    write_reg(ADDR_STATUS, 32'h14);
+    expect_reg(ADDR_STATUS, 32'h0, 32'h14);
+    check_quiet(taken, "clear of ROW_ERROR with STALL set");
+
+    // Row 47 opens the second bank of a long ping, and waits while the last
+    // short ping's bank is still taken
+    stall_long_rows = 64;
+    for (int count = 0; count < 100; count++) begin
+      wait_held(taken, 2 * STATUS_LAG);
+      if (track_row == 47)
+        break;
+      release_held(taken);
+    end
+    if (track_row != 47) begin
+      fail("row 47 of a long ping never waited");
+    end else begin
+      write_reg(ADDR_STATUS, STATUS_STALL);
+      expect_stall(1'b1, "row 47 held");
+      check_stalls("row 47 held");
+    end
+
+    // bf_ready low at a first beat without bf_valid is no stall: the next
+    // ping waits with bf_valid low until a bank is free, then starts
+    wait_held(taken, 2 * STATUS_LAG);
+    stall_gap = 1'b1;
+    release_held(taken);
+    wait_core(STATUS_LAG + 2);
+    write_reg(ADDR_STATUS, STATUS_STALL);
+    expect_stall(1'b0, "before a first beat without bf_valid");
+    rows_before = stall_row_starts.size();
+    for (int count = 0; count < 20000 && (track_beat != 0 || bf_valid); count++)
+      core_tick();
+    wait_core(50);
+    if (!(track_beat == 0 && sample_bf_ready === 1'b0 && !bf_valid))
+      fail("no bank missing at the first beat of the idle ping");
+    for (int count = 0; count < 1000 && sample_bf_ready !== 1'b1; count++) begin
+      bp_pulse_once = 1'b1;
+      wait_core(16);
+    end
+    if (sample_bf_ready !== 1'b1)
+      fail("bf_ready stayed low at a first beat without bf_valid");
+    stall_gap = 1'b0;
+    wait_core(2 * STATUS_LAG + 4);
+    expect_stall(1'b0, "after bf_ready low without bf_valid");
+    check_stalls("after bf_ready low without bf_valid");
+    if (stall_row_starts.size() != rows_before)
+      fail("the bench saw a first beat held, where it sent none with bf_ready low");
+
+    // Core resets at offsets across reads of STALLS and STATUS, in even
+    // rounds during a wait and in odd ones after STALL was cleared. STALL
+    // keeps its value, and STALLS reads its count or 0 before the reset and
+    // 0 from the first cycle after.
+    count_kept = 0;
+    count_cleared = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      logic [31:0] stalls_data;
+      logic [31:0] status_data;
+      longint stalls_presented;
+      longint reset_at;
+      int count_before;
+      bit stall_expected;
+
+      wait_held(taken, 2 * STATUS_LAG);
+      stall_expected = offset % 2 == 0;
+      if (!stall_expected) begin
+        release_held(taken);
+        wait_core(STATUS_LAG + 2);
+        write_reg(ADDR_STATUS, STATUS_STALL);
+      end
+      expect_stall(stall_expected, $sformatf("round %0d, before the core reset", offset));
+      check_stalls($sformatf("round %0d, before the core reset", offset));
+      count_before = saturated(stall_row_starts.size());
+      to_axi_edge();
+      fork
+        begin
+          if (offset % 4 < 2) begin
+            read_timed(ADDR_STALLS, stalls_data, stalls_presented);
+            read_reg(ADDR_STATUS, status_data);
+          end else begin
+            read_reg(ADDR_STATUS, status_data);
+            read_timed(ADDR_STALLS, stalls_data, stalls_presented);
+          end
+        end
+        begin
+          wait_core(offset);
+          reset_at = core_cycle;
+          traffic_abort = 1'b1;
+          pulse_core_reset(CORE_RESET_CYCLES);
+        end
+      join
+      if (status_data[4] !== stall_expected)
+        fail($sformatf("core reset %0d cycles after the request: STATUS reads %h, STALL should stay %0d",
+                       offset, status_data, stall_expected));
+      if (stalls_data !== 32'(count_before) && stalls_data !== 32'h0)
+        fail($sformatf("core reset %0d cycles after the request: STALLS reads %h, neither %0d nor 0",
+                       offset, stalls_data, count_before));
+      else if (stalls_presented >= reset_at + CORE_ASSERT_LAG && stalls_data !== 32'h0)
+        fail($sformatf("STALLS requested %0d cycles into a core reset reads %h, not 0",
+                       stalls_presented - reset_at, stalls_data));
+      if (stalls_data === 32'h0)
+        count_cleared++;
+      else
+        count_kept++;
+
+      // First cycle after the reset
+      expect_stall(stall_expected, $sformatf("round %0d, after the core reset", offset));
+      check_stalls($sformatf("round %0d, after the core reset", offset));
+      wait (traffic_done);
+      start_stall_traffic(1'b0, 0);
+      taken = core_cycle;
+    end
+    $display("stall: STALLS read across a core reset: %0d times the count, %0d times 0", count_kept, count_cleared);
+
+    // AXI reset between two waits: STALL cleared, STALLS kept and counting on
+    wait_held(taken, 2 * STATUS_LAG);
+    release_held(taken);
+    wait_core(STATUS_LAG + 2);
+    expect_stall(1'b1, "before an AXI reset");
+    pulse_axi_reset(AXI_RESET_CYCLES);
+    expect_stall(1'b0, "after an AXI reset");
+    check_stalls("after an AXI reset");
+    check_quiet(taken, "AXI reset");
+    wait_held(taken, 2 * STATUS_LAG);
+    expect_stall(1'b1, "first wait after an AXI reset");
+    check_stalls("first wait after an AXI reset");
+
+    // AXI reset during a wait: the row is not counted again, and its events
+    // after the reset set STALL again
+    first_wait = last_wait_start();
+    to_axi_edge();
+    pulse_axi_reset(AXI_RESET_CYCLES);
+    check_stalls("AXI reset during a wait");
+    wait_core(STATUS_LAG + 2);
+    expect_stall(1'b1, "AXI reset during a wait");
+    if (!stall_waiting || last_wait_start() != first_wait)
+      fail("the held first beat was taken during the AXI reset");
+
+    stop_stall_traffic();
+    check_stalls("at the end");
+    expect_stall(1'b1, "at the end");
+    $display("stall: %0d rows waited since the last core reset, %0d waits in all, %0d of them after row 0",
+             stall_row_starts.size(), stall_wait_starts.size(), stall_later_rows);
+
+    stall_short_waits();
+    stall_reset_start();
+  endtask
+
+  // Holds of rec_ready of random length up to 4,095 cycles, so that records
+  // leave more slowly than short pings make them. Most releases last one
+  // cycle, and a longer one now and then drains part of the queue.
+  task automatic random_holds();
+    logic [31:0] value;
+    while (pattern_on) begin
+      value = next_random(rng_bp);
+      bp_hold = 1'b1;
+      wait_core(value[11:0]);
+      bp_hold = 1'b0;
+      wait_core(value[14:12] == 0 ? 1 + int'(value[23:16]) : 1);
+    end
+    bp_hold = 1'b0;
+  endtask
+
+  // Random pings under random back-pressure, with STALLS and STATUS read and
+  // STALL cleared at random times
+  task automatic run_stall_random();
+    logic [31:0] value;
+    longint start;
+    int reads;
+    int clears;
+
+    reset_all();
+    read_info();
+    write_curve();
+    stall_clear_presented = core_cycle;
+    stall_clear_done = core_cycle;
+    gaps_on = 1'b1;
+    bp_mode = 3;
+    bp_hold = 1'b0;
+    pattern_on = 1'b1;
+    fork
+      random_holds();
+    join_none
+    start_stall_traffic(1'b1, 40);
+    start = core_cycle;
+    reads = 0;
+    clears = 0;
+    while (stall_row_starts.size() < 200 && core_cycle - start < 1200000) begin
+      value = next_random(rng_check);
+      wait_core(value[8:0]);
+      case (value[11:9])
+        3'd0, 3'd1: check_stalls("random read");
+        3'd2, 3'd3: begin
+          // Read within the allowance after the next wait begins
+          longint after;
+          after = last_wait_start();
+          for (int count = 0; count < 5000 && last_wait_start() == after; count++)
+            core_tick();
+          wait_core(value[15:12] % 12);
+          if (value[16])
+            check_stalls("read early in a wait");
+          else
+            check_stall_bit("read early in a wait");
+        end
+        3'd4, 3'd5: check_stall_bit("random read");
+        3'd6: begin
+          stall_clear_presented = core_cycle;
+          write_reg(ADDR_STATUS, STATUS_STALL);
+          stall_clear_done = core_cycle;
+          clears++;
+        end
+        default: begin
+          write_reg(ADDR_STATUS, ~STATUS_STALL);
+          check_stall_bit("after a write of all ones but bit 4");
+        end
+      endcase
+      reads++;
+    end
+    pattern_on = 1'b0;
+    stop_stall_traffic();
+    check_stalls("at the end");
+    check_stall_bit("at the end");
+    $display("stall_random: %0d rows waited, %0d of them after row 0, %0d accesses, %0d clears of STALL, %0d cycles",
+             stall_row_starts.size(), stall_later_rows, reads, clears, core_cycle - start);
+    $display("stall_random: %0d reads of STALLS with a row counted within the allowance", stall_reads_open);
+    if (stall_row_starts.size() < 100)
+      fail($sformatf("random back-pressure held only %0d first beats", stall_row_starts.size()));
+  endtask
+
+  // One-row pings with rec_ready low and a one-cycle release for each held
+  // first beat, so that every row waits, past the count's limit
+  task automatic run_stall_saturate();
+    int target;
+    int next_check;
+    longint start;
+    target = STALLS_MAX + 10;
+    // About 261 cycles a row
+    if (watchdog_cycles < 300 * target)
+      watchdog_cycles = 300 * target;
+    reset_all();
+    read_info();
+    write_curve();
+    gaps_on = 1'b0;
+    no_samples = 1'b1;
+    bp_mode = 3;
+    bp_hold = 1'b1;
+    stall_pulse = 1'b1;
+    start_stall_traffic(1'b0, 0);
+    start = core_cycle;
+    next_check = 4096;
+    while (stall_row_starts.size() < target) begin
+      core_tick();
+      if (stall_row_starts.size() >= next_check) begin
+        check_stalls($sformatf("%0d rows waited", stall_row_starts.size()));
+        if (next_check + 4096 <= STALLS_MAX - STATUS_LAG)
+          next_check += 4096;
+        else if (next_check < STALLS_MAX - STATUS_LAG)
+          next_check = STALLS_MAX - STATUS_LAG;
+        else
+          next_check++;
+      end
+    end
+    $display("stall_saturate: %0d rows waited in %0d cycles, %0d rows in all", stall_row_starts.size(),
+             core_cycle - start, accepted_beats / 256);
+    stop_stall_traffic();
+    check_stalls("at the end");
+    expect_reg(ADDR_STALLS, STALLS_MAX, 32'hFFFF_FFFF);
+    expect_stall(1'b1, "at the end");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload":   run_workload();
+      "vectors":    run_vectors();
+      "long":       run_long();
+      "gaps":       run_gaps();
+      "reset_core": run_reset_core();
+      "reset_axi":  run_reset_axi();
+      "reset_min":  run_reset_min();
+      "fbus":       run_fbus();
+      "axi":        run_axi();
+      "stall":      run_stall();
+      "stall_random": run_stall_random();
+      "stall_saturate": run_stall_saturate();
+      default:      fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     error_count = 0;
     core_cycle = 0;
@@ -1948,6 +2775,19 @@
     measure_beats = 0;
     measure_first_cycle = 0;
     measure_last_cycle = 0;
+    stall_waiting = 1'b0;
+    stall_pulse = 1'b0;
+    stall_pulse_cycle = 0;
+    stall_later_rows = 0;
+    stall_long_rows = 0;
+    stall_gap = 1'b0;
+    bp_pulse_once = 1'b0;
+    read_accept_cycle = 0;
+    stall_reads_open = 0;
+    stall_row_error = 1'b0;
+    stall_error_sent = 0;
+    stall_clear_presented = 0;
+    stall_clear_done = 0;
     compare_on = 1'b0;
     compare_count = 0;
     record_on = 1'b0;
@@ -2018,22 +2858,34 @@
     rng_bp = seeded(seed, 3);
     rng_fbus = seeded(seed, 4);
     rng_axi = seeded(seed, 5);
+    rng_check = seeded(seed, 6);
     $display("test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, period_ns);
 
     if (test_name != "reset_min")
       wait_core(3);
-    case (test_name)
-      "workload":   run_workload();
-      "vectors":    run_vectors();
-      "long":       run_long();
-      "gaps":       run_gaps();
-      "reset_core": run_reset_core();
-      "reset_axi":  run_reset_axi();
-      "reset_min":  run_reset_min();
-      "fbus":       run_fbus();
-      "axi":        run_axi();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A run may name several tests, separated by commas, which run in order
+    // and each start from a reset
+    begin
+      string remaining;
+      string current;
+      int comma;
+      remaining = test_name;
+      while (remaining.len() > 0) begin
+        comma = -1;
+        for (int index = 0; index < remaining.len() && comma < 0; index++)
+          if (remaining.getc(index) == 8'h2C)
+            comma = index;
+        if (comma < 0) begin
+          current = remaining;
+          remaining = "";
+        end else begin
+          current = remaining.substr(0, comma - 1);
+          remaining = remaining.substr(comma + 1, remaining.len() - 1);
+        end
+        run_test(current);
+      end
+    end
     wait_core(20);
     $display("%0d beats accepted, %0d records received, %0d cycles", accepted_beats, records_total, core_cycle);
     finish_bench();
