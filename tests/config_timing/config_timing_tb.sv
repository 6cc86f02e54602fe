// Commit and configuration-busy timing of wcp, cycle by cycle at the ports
`timescale 1ns/1ps

module config_timing_tb;

  logic          clk_core;
  logic          clk_axi;
  logic          clk_fbus;
  logic          rst_core_n;
  logic          rst_axi_n;
  logic          fbus_rst_n;
  logic          bf_valid;
  logic          bf_ready;
  logic [63:0]   bf_data;
  logic          bf_row_last;
  logic          bf_ping_last;
  logic          rec_valid;
  logic          rec_ready;
  logic [63:0]   rec_data;
  logic          rec_last;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [127:0]  fbus_in_data;
  logic [15:0]   fbus_in_strobe;
  logic [127:0]  fbus_out_data;
  logic [15:0]   fbus_out_strobe;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          scan_en;
  logic          test_mode;

  wcp dut (.*);

  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ROLL      = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_INFO      = 12'h014;
  localparam logic [11:0] ADDR_GAIN      = 12'h400;

  localparam int THRESHOLD_LOW  = 0;
  localparam int THRESHOLD_HIGH = 4095;

  // Flagged samples of one decimated row with THRESHOLD_LOW: beams 0, 16, ..., 496
  localparam int FLAGGED_PER_ROW = 32;

  // Pings that can wait for their end records before a first beat is held
  localparam int PINGS_WAITING_LIMIT = 16;

  real    period_ns;
  real    drive_delay;
  string  test_name;
  int     error_count;
  longint watchdog_cycles;

  // Cycle length of CONFIG_BUSY, 13 + N, once INFO has been read
  int busy_cycles;

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // clk_axi rises with every odd clk_core edge, counting edges from 1
  initial begin
    period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    drive_delay = period_ns / 10.0;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fbus = 1'b0;
    forever begin
      #4.0;
      clk_fbus = !clk_fbus;
    end
  end

  longint edge_count = 0;

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  function automatic bit axi_edge(input longint number);
    return number % 2 == 1;
  endfunction

  // Inputs change a little after a rising edge, so after core_tick the
  // bench stands just after edge edge_count.
  task automatic core_tick();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic wait_after_edge(input longint number);
    if (edge_count > number)
      fail($sformatf("schedule: edge %0d already passed at %0d", number, edge_count));
    while (edge_count < number)
      core_tick();
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0d ns, edge %0d: %s", $time, edge_count, message);
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    longint count;
    count = 0;
    forever begin
      @(posedge clk_core);
      count++;
      if (watchdog_cycles > 0 && count > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", count));
        finish_bench();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Port monitor
  //--------------------------------------------------------------------------

  // Sampled at the falling edge, so a handshake seen here happens at edge
  // edge_count + 1, and an output seen here is the value after edge_count.
  longint beat_accept_edge;
  longint read_handshake_edge;
  longint write_handshake_edge;
  longint write_response_edge;
  longint read_response_edge;
  longint bvalid_rise_edge;
  logic   bvalid_before;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;
  logic [1:0]  bresp_seen;

  // End records by ping number: the sample count, or -1 while none came
  int     end_samples [4096];
  int     ping_samples;

  // Pings waiting for end records
  int     pings_ended;
  int     end_records_done;
  int     end_records_before;
  longint end_record_edge;
  bit     synced;
  bit     at_ping_start;

  // Seen after edge n, a first beat is held exactly when the pings ended by
  // edge n, less the end records that left by edge n - 1, reach the limit.
  function automatic int pings_waiting();
    return pings_ended - end_records_before;
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n && synced && at_ping_start && bf_valid
        && bf_ready !== (pings_waiting() < PINGS_WAITING_LIMIT))
      fail($sformatf("first beat of ping %0d: bf_ready %b with %0d pings waiting for end records",
                     pings_ended, bf_ready, pings_waiting()));
    end_records_before = end_records_done;
    if (bf_valid && bf_ready && rst_core_n) begin
      at_ping_start = 1'b0;
      if (bf_row_last && bf_ping_last) begin
        if (synced)
          pings_ended++;
        synced = 1'b1;
        at_ping_start = 1'b1;
      end
    end

    if (bf_valid && bf_ready)
      beat_accept_edge = edge_count + 1;
    if (axi_bvalid && !bvalid_before)
      bvalid_rise_edge = edge_count;
    bvalid_before = axi_bvalid;
    if (!clk_axi) begin
      if (axi_arvalid && axi_arready)
        read_handshake_edge = edge_count + 1;
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
        write_handshake_edge = edge_count + 1;
      if (axi_bvalid && axi_bready) begin
        write_response_edge = edge_count + 1;
        bresp_seen = axi_bresp;
      end
      if (axi_rvalid && axi_rready) begin
        read_response_edge = edge_count + 1;
        rdata_seen = axi_rdata;
        rresp_seen = axi_rresp;
      end
    end
    if (rec_valid && rec_ready && rst_core_n) begin
      if (rec_last) begin
        end_records_done++;
        end_record_edge = edge_count + 1;
        end_samples[rec_data[59:48]] = ping_samples;
        if (rec_data[31:0] != ping_samples)
          fail($sformatf("end record %h counts %0d samples, %0d were sent", rec_data, rec_data[31:0], ping_samples));
        ping_samples = 0;
      end else begin
        ping_samples++;
      end
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  // Each access starts just after a clk_axi edge P with the slave idle. The
  // slave raises its ready at P + 2, so the address handshake is at P + 4,
  // and a register write takes effect with its axi_bvalid at P + 6. The
  // probes below place accesses by these counts and then check that the
  // handshake really came at the planned edge.
  localparam int HANDSHAKE_AFTER_START = 4;
  localparam int RESPONSE_AFTER_START  = 6;

  task automatic to_axi_start();
    if (!axi_edge(edge_count))
      core_tick();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    longint start;
    int count;
    to_axi_start();
    start = edge_count;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    count = 0;
    while (write_handshake_edge <= start) begin
      core_tick();
      if (++count > 100) begin
        fail($sformatf("write of %h not accepted", address));
        finish_bench();
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (write_response_edge <= start) begin
      core_tick();
      if (++count > 200) begin
        fail($sformatf("write of %h got no response", address));
        finish_bench();
      end
    end
    axi_bready = 1'b0;
    if (bresp_seen !== 2'b00)
      fail($sformatf("write of %h answered %b", address, bresp_seen));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint handshake);
    longint start;
    int count;
    to_axi_start();
    start = edge_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    count = 0;
    while (read_handshake_edge <= start) begin
      core_tick();
      if (++count > 100) begin
        fail($sformatf("read of %h not accepted", address));
        finish_bench();
      end
    end
    axi_arvalid = 1'b0;
    handshake = read_handshake_edge;
    while (read_response_edge <= start) begin
      core_tick();
      if (++count > 200) begin
        fail($sformatf("read of %h got no response", address));
        finish_bench();
      end
    end
    axi_rready = 1'b0;
    data = rdata_seen;
    if (rresp_seen !== 2'b00)
      fail($sformatf("read of %h answered %b", address, rresp_seen));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    longint handshake;
    axi_read(address, data, handshake);
  endtask

  // A read whose address handshake comes exactly at edge target
  task automatic read_at(input logic [11:0] address, input longint target, output logic [31:0] data);
    longint handshake;
    if (!axi_edge(target))
      fail($sformatf("schedule: read planned at edge %0d, not a clk_axi edge", target));
    wait_after_edge(target - HANDSHAKE_AFTER_START);
    axi_read(address, data, handshake);
    if (handshake != target)
      fail($sformatf("read planned at edge %0d came at %0d", target, handshake));
  endtask

  // A commit whose axi_bvalid rises exactly at edge target
  task automatic commit_at(input longint target);
    if (!axi_edge(target))
      fail($sformatf("schedule: commit planned at edge %0d, not a clk_axi edge", target));
    wait_after_edge(target - RESPONSE_AFTER_START);
    axi_write(ADDR_CTRL, 32'h1);
    if (bvalid_rise_edge != target)
      fail($sformatf("commit response planned at edge %0d rose at %0d", target, bvalid_rise_edge));
  endtask

  //--------------------------------------------------------------------------
  // Beamformer stream
  //--------------------------------------------------------------------------

  longint first_beat_edge;
  longint last_beat_edge;
  int     next_ping;

  // Beams 0, 16, ..., 496 carry a strong echo and every other beam is 0
  function automatic logic [63:0] beat_data(input int beat);
    logic [63:0] data;
    data = 64'h0;
    if ((2 * beat) % 16 == 0)
      data[15:0] = 16'd12000;
    return data;
  endfunction

  task automatic send_beat(input logic [63:0] data, input bit row_last, input bit ping_last);
    longint presented;
    presented = edge_count;
    bf_valid = 1'b1;
    bf_data = data;
    bf_row_last = row_last;
    bf_ping_last = ping_last;
    do begin
      core_tick();
      if (edge_count - presented > 20000) begin
        fail("beat not accepted");
        finish_bench();
      end
    end while (beat_accept_edge != edge_count);
    bf_valid = 1'b0;
  endtask

  // One ping whose first beat is presented just after the current edge;
  // gap_row gets one idle cycle before its first beat
  task automatic send_ping(input int rows, input int gap_row = -1);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < 256; beat++) begin
        if (row == gap_row && beat == 0)
          core_tick();
        send_beat(beat_data(beat), beat == 255, row == rows - 1 && beat == 255);
        if (row == 0 && beat == 0)
          first_beat_edge = edge_count;
      end
    end
    last_beat_edge = edge_count;
    next_ping++;
  endtask

  // A ping whose first beat is accepted exactly at edge target
  task automatic ping_at(input longint target, input int rows, input int gap_row = -1);
    wait_after_edge(target - 1);
    send_ping(rows, gap_row);
    if (first_beat_edge != target)
      fail($sformatf("first beat planned at edge %0d accepted at %0d", target, first_beat_edge));
  endtask

  task automatic wait_end_record(input int ping);
    int count;
    count = 0;
    while (end_samples[ping] < 0) begin
      core_tick();
      if (++count > 20000) begin
        fail($sformatf("no end record for ping %0d", ping));
        finish_bench();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // STATUS fields
  //--------------------------------------------------------------------------

  function automatic bit pending_of(input logic [31:0] status);
    return status[0];
  endfunction

  function automatic bit busy_of(input logic [31:0] status);
    return status[1];
  endfunction

  function automatic int taken_of(input logic [31:0] status);
    return status[27:16];
  endfunction

  task automatic expect_status(input string when, input int taken, input bit pending);
    logic [31:0] status;
    read_reg(ADDR_STATUS, status);
    if (taken_of(status) != taken || pending_of(status) !== pending || busy_of(status) !== 1'b0)
      fail($sformatf("%s: STATUS %h, expected TAKEN_PING %0d, COMMIT_PENDING %0d, CONFIG_BUSY 0",
                     when, status, taken, pending));
  endtask

  // First clk_axi edge at least margin edges ahead
  function automatic longint axi_edge_ahead(input int margin);
    longint number;
    number = edge_count + margin;
    if (!axi_edge(number))
      number++;
    return number;
  endfunction

  //--------------------------------------------------------------------------
  // Start
  //--------------------------------------------------------------------------

  task automatic start();
    logic [31:0] info;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    fbus_rst_n = 1'b0;
    repeat (12) core_tick();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    fbus_rst_n = 1'b1;
    repeat (12) core_tick();

    read_reg(ADDR_INFO, info);
    busy_cycles = 13 + info[7:0];
    $display("INFO %h: CONFIG_BUSY expected for %0d cycles", info, busy_cycles);

    // Unity gain in the rows that the pings use
    for (int point = 0; point < 4; point++)
      axi_write(ADDR_GAIN + 12'(4 * point), 32'd4096);
    axi_write(ADDR_ROLL, 32'd0);

    // Sync beat, then ping 0 takes the reset set as the first ping
    send_beat(64'h0, 1'b1, 1'b1);
    repeat (4) core_tick();
    send_ping(1);
    wait_end_record(0);
  endtask

  //--------------------------------------------------------------------------
  // A commit whose response comes just before or after the first beat
  //--------------------------------------------------------------------------

  // offset is the first beat's accepting edge minus the edge at which the
  // commit's axi_bvalid rises. Without an earlier commit, offsets of 1 and
  // more must give the ping the new set and offsets of -1 and less the next
  // ping. With an earlier commit pending, the ping takes that one in every
  // case, and the new commit stays pending at offsets of -1 and less. An
  // offset of 0 may go either way.
  int active_threshold;
  int last_taken;

  task automatic commit_trial(input int offset, input bit earlier_commit);
    int ping;
    int rows;
    int shadow;
    longint response;
    longint first;
    logic [31:0] status;
    bit taken_here;
    bit expect_taken;
    bit new_pending;
    string label;

    ping = next_ping;
    rows = earlier_commit ? 1 : 16;
    shadow = active_threshold == THRESHOLD_LOW ? THRESHOLD_HIGH : THRESHOLD_LOW;
    axi_write(ADDR_THRESHOLD, shadow);
    if (earlier_commit)
      axi_write(ADDR_CTRL, 32'h1);
    expect_status($sformatf("ping %0d, before", ping), last_taken, earlier_commit);

    response = axi_edge_ahead(12);
    first = response + offset;
    fork
      commit_at(response);
      ping_at(first, rows);
    join
    wait_end_record(ping);
    read_reg(ADDR_STATUS, status);
    taken_here = taken_of(status) == ping;
    if (earlier_commit) begin
      expect_taken = 1'b1;
      new_pending = offset < 0;
    end else begin
      expect_taken = offset > 0;
      new_pending = offset < 0;
    end
    label = earlier_commit ? "after an earlier commit" : "alone";
    $display("commit offset %0d, %s: ping %0d, STATUS %h, %0d samples", offset, label, ping, status,
             end_samples[ping]);

    if (offset == 0) begin
      // Either order; the registers and the records must agree on it
      if (earlier_commit && !taken_here)
        fail($sformatf("offset 0: ping %0d did not take the earlier commit", ping));
      if (!earlier_commit && pending_of(status) === taken_here)
        fail($sformatf("offset 0: ping %0d %s the set and COMMIT_PENDING is %0d", ping,
                       taken_here ? "took" : "did not take", pending_of(status)));
    end else begin
      if (taken_here != expect_taken)
        fail($sformatf("commit offset %0d: ping %0d %s the set, TAKEN_PING %0d",
                       offset, ping, taken_here ? "took" : "did not take", taken_of(status)));
      if (pending_of(status) !== new_pending)
        fail($sformatf("commit offset %0d: COMMIT_PENDING %0d after ping %0d, expected %0d",
                       offset, pending_of(status), ping, new_pending));
    end
    if (busy_of(status) !== 1'b0)
      fail($sformatf("commit offset %0d: CONFIG_BUSY still 1 after ping %0d", offset, ping));

    if (taken_here)
      active_threshold = shadow;
    if (!earlier_commit) begin
      if (end_samples[ping] != (active_threshold == THRESHOLD_LOW ? FLAGGED_PER_ROW : 0))
        fail($sformatf("commit offset %0d: ping %0d sent %0d samples with threshold %0d in force",
                       offset, ping, end_samples[ping], active_threshold));
    end
    if (taken_here)
      last_taken = ping;

    // A commit left pending goes to the next ping
    if (pending_of(status)) begin
      repeat (20) core_tick();
      send_ping(1);
      wait_end_record(ping + 1);
      last_taken = ping + 1;
      active_threshold = shadow;
      expect_status($sformatf("ping %0d after a pending commit", ping + 1), last_taken, 1'b0);
    end
    repeat (30) core_tick();
  endtask

  task automatic run_commit();
    active_threshold = 256;
    last_taken = 0;
    axi_write(ADDR_THRESHOLD, THRESHOLD_HIGH);
    axi_write(ADDR_CTRL, 32'h1);
    send_ping(1);
    wait_end_record(1);
    last_taken = 1;
    active_threshold = THRESHOLD_HIGH;
    for (int offset = -3; offset <= 3; offset++) begin
      commit_trial(offset, 1'b0);
      commit_trial(offset, 1'b1);
    end
  endtask

  //--------------------------------------------------------------------------
  // STATUS around the take
  //--------------------------------------------------------------------------

  // A read whose address handshake is at clk_axi edge A, for a ping whose
  // first beat is accepted at clk_core edge T and takes a pending commit.
  // COMMIT_PENDING reads 1 for A <= T and 0 after. TAKEN_PING and CONFIG_BUSY
  // read the new state from A = T - 1 on, and CONFIG_BUSY returns to 0 from
  // A = T + busy - 1 on, where busy is 13 + N, or longer after a drain.
  function automatic bit busy_expected(input longint read_edge, input longint take_edge, input int busy);
    return read_edge >= take_edge - 1 && read_edge <= take_edge + busy - 2;
  endfunction

  task automatic probe_read(input string when, input logic [11:0] address, input longint read_edge,
                            input longint take_edge, input int busy, input int ping, input int taken_before);
    logic [31:0] data;
    bit pending;
    int taken;
    string name;
    read_at(address, read_edge, data);
    name = address == ADDR_CTRL ? "CTRL" : "STATUS";
    $display("%s: %s read at A - T = %0d gives %h", when, name, read_edge - take_edge, data);
    pending = read_edge <= take_edge;
    taken = read_edge >= take_edge - 1 ? ping : taken_before;
    if (address == ADDR_CTRL) begin
      if (data !== {31'd0, pending})
        fail($sformatf("%s: CTRL reads %h at A - T = %0d, expected COMMIT %0d",
                       when, data, read_edge - take_edge, pending));
    end else begin
      if (pending_of(data) !== pending || taken_of(data) != taken
          || busy_of(data) !== busy_expected(read_edge, take_edge, busy))
        fail($sformatf("%s: STATUS reads %h at A - T = %0d, expected COMMIT_PENDING %0d, CONFIG_BUSY %0d, TAKEN_PING %0d",
                       when, data, read_edge - take_edge, pending, busy_expected(read_edge, take_edge, busy), taken));
    end
  endtask

  // One ping of one row that takes a commit made well before it, with one
  // read at read_offset edges from its first beat
  task automatic take_probe(input string when, input logic [11:0] address, input int read_offset, input int rows = 1);
    int ping;
    longint read_edge;
    longint take_edge;
    int taken_before;
    ping = next_ping;
    taken_before = last_taken;
    axi_write(ADDR_CTRL, 32'h1);
    read_edge = axi_edge_ahead(40 + (read_offset < 0 ? -read_offset : 0));
    take_edge = read_edge - read_offset;
    fork
      probe_read(when, address, read_edge, take_edge, busy_cycles, ping, taken_before);
      ping_at(take_edge, rows);
    join
    last_taken = ping;
    rec_ready = 1'b1;
    wait_end_record(ping);
    expect_status($sformatf("%s: after ping %0d", when, ping), ping, 1'b0);
    repeat (20) core_tick();
  endtask

  task automatic run_pending();
    last_taken = 0;
    for (int offset = -4; offset <= 4; offset++)
      take_probe("pending", ADDR_STATUS, offset);
    for (int offset = -1; offset <= 2; offset++)
      take_probe("pending, CTRL", ADDR_CTRL, offset);
  endtask

  //--------------------------------------------------------------------------
  // Length of CONFIG_BUSY
  //--------------------------------------------------------------------------

  // Reads at both ends of CONFIG_BUSY for a take that no drain delays
  task automatic busy_ends(input string when);
    for (int offset = busy_cycles - 3; offset <= busy_cycles; offset++)
      take_probe(when, ADDR_STATUS, offset);
  endtask

  // Record stream held: the ping of 16 rows before leaves more records than
  // the reader holds, so its bank stays taken. The probed ping of one row
  // opens no bank and finds one ping waiting, so it takes the commit at once
  // while the records are still held.
  task automatic held_records_probe(input int read_offset);
    int ping;
    rec_ready = 1'b0;
    axi_write(ADDR_THRESHOLD, THRESHOLD_LOW);
    axi_write(ADDR_CTRL, 32'h1);
    send_ping(16);
    last_taken = next_ping - 1;
    repeat (600) core_tick();
    ping = next_ping;
    take_probe($sformatf("records held, ping %0d", ping), ADDR_STATUS, read_offset);
  endtask

  // Sixteen one-row pings wait for their end records behind the held record
  // stream, so the probed ping's first beat waits, and the commit comes during
  // the wait. One-row pings open no tile bank, so the count of waiting pings
  // is the only thing that holds the beat. The take and CONFIG_BUSY start only
  // when the beat is accepted, two edges after the first end record leaves.
  int stall_probes_busy;
  int stall_probes_free;

  task automatic stalled_probe(input int release_delay);
    int ping;
    int taken_before;
    int records_before;
    int count;
    longint take_edge;
    longint read_edge;
    logic [31:0] status;
    int offset;

    rec_ready = 1'b0;
    taken_before = last_taken;
    repeat (PINGS_WAITING_LIMIT) send_ping(1);
    ping = next_ping;
    repeat (50) core_tick();

    // Present the first beat, which must be held, and commit while it waits
    bf_valid = 1'b1;
    bf_data = beat_data(0);
    bf_row_last = 1'b0;
    bf_ping_last = 1'b0;
    repeat (300) core_tick();
    axi_write(ADDR_CTRL, 32'h1);
    repeat (300) core_tick();
    if (beat_accept_edge > last_beat_edge)
      fail($sformatf("stall: the first beat was accepted with %0d pings waiting for end records", pings_waiting()));
    read_reg(ADDR_STATUS, status);
    if (pending_of(status) !== 1'b1 || busy_of(status) !== 1'b0 || taken_of(status) != taken_before)
      fail($sformatf("stall: STATUS %h while the first beat waits, expected the commit pending and no take", status));

    // Release the records and plan the take from the first end record out
    repeat (release_delay) core_tick();
    records_before = end_records_done;
    rec_ready = 1'b1;
    count = 0;
    while (end_records_done == records_before) begin
      core_tick();
      if (++count > 100) begin
        fail("stall: no end record left after the release");
        finish_bench();
      end
    end
    take_edge = end_record_edge + 2;
    offset = axi_edge(take_edge + busy_cycles - 2) ? busy_cycles - 2 : busy_cycles - 1;
    read_edge = take_edge + offset;
    fork
      probe_read($sformatf("stall, release delay %0d", release_delay), ADDR_STATUS, read_edge, take_edge,
                 busy_cycles, ping, taken_before);
      begin
        count = 0;
        do begin
          core_tick();
          if (++count > 100) begin
            fail("stall: first beat still held after the release");
            finish_bench();
          end
        end while (beat_accept_edge <= last_beat_edge);
        if (beat_accept_edge != take_edge)
          fail($sformatf("stall: first beat accepted at %0d, expected %0d, two edges after the first end record out",
                         beat_accept_edge, take_edge));
        $display("stall, release delay %0d: first end record out at %0d, first beat accepted at %0d",
                 release_delay, take_edge - 2, beat_accept_edge);
        bf_valid = 1'b0;
        for (int beat = 1; beat < 256; beat++)
          send_beat(beat_data(beat), beat == 255, beat == 255);
        next_ping++;
      end
    join
    if (offset == busy_cycles - 2)
      stall_probes_busy++;
    else
      stall_probes_free++;
    last_taken = ping;
    wait_end_record(ping);
    expect_status("stall, after", ping, 1'b0);
  endtask

  // The previous ping ends on row 15, which completes a decimation window,
  // and the probed ping starts gap edges after its last beat. Side 0 reads
  // at the last busy edge and side 1 at the first free one; one idle cycle in
  // the ping before moves the take to the phase that the read needs.
  task automatic drain_probe(input int gap, input int side);
    int ping;
    int taken_before;
    int busy;
    int offset;
    int idle;
    longint take_edge;
    longint read_edge;

    taken_before = last_taken;
    busy = busy_cycles + (gap < 5 ? 5 - gap : 0);
    offset = side == 0 ? busy - 2 : busy - 1;
    idle = axi_edge(edge_count + 1 + 16 * 256 - 1 + gap + offset) ? 0 : 1;
    fork
      send_ping(16, idle ? 3 : -1);
      begin
        repeat (600) core_tick();
        axi_write(ADDR_CTRL, 32'h1);
      end
    join
    ping = next_ping;
    take_edge = last_beat_edge + gap;
    read_edge = take_edge + offset;
    fork
      probe_read($sformatf("drain, gap %0d", gap), ADDR_STATUS, read_edge, take_edge, busy, ping, taken_before);
      ping_at(take_edge, 1);
    join
    last_taken = ping;
    wait_end_record(ping);
    expect_status($sformatf("drain, gap %0d, after", gap), ping, 1'b0);
    repeat (20) core_tick();
  endtask

  task automatic run_busy();
    last_taken = 0;
    busy_ends("no back-pressure");

    for (int offset = busy_cycles - 3; offset <= busy_cycles; offset++)
      held_records_probe(offset);

    for (int delay = 0; delay < 4; delay++)
      stalled_probe(delay);
    if (stall_probes_busy == 0 || stall_probes_free == 0)
      fail($sformatf("stall: %0d probes at the last busy read and %0d at the first free one; both ends must be seen",
                     stall_probes_busy, stall_probes_free));

    for (int gap = 1; gap <= 5; gap++) begin
      drain_probe(gap, 0);
      drain_probe(gap, 1);
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    error_count = 0;
    next_ping = 0;
    ping_samples = 0;
    pings_ended = 0;
    end_records_done = 0;
    end_records_before = 0;
    end_record_edge = 0;
    synced = 1'b0;
    at_ping_start = 1'b0;
    foreach (end_samples[index])
      end_samples[index] = -1;
    beat_accept_edge = 0;
    read_handshake_edge = 0;
    write_handshake_edge = 0;
    write_response_edge = 0;
    read_response_edge = 0;
    bvalid_rise_edge = 0;
    bvalid_before = 1'b0;
    watchdog_cycles = 400000;
    bf_valid = 1'b0;
    bf_data = 64'h0;
    bf_row_last = 1'b0;
    bf_ping_last = 1'b0;
    rec_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h0;
    axi_rready = 1'b0;
    fbus_in_data = '0;
    fbus_in_strobe = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    fbus_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "commit";
    start();
    case (test_name)
      "commit":  run_commit();
      "pending": run_pending();
      "busy":    run_busy();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d pings, %0d clk_core cycles", test_name, next_ping, edge_count);
    finish_bench();
  end

endmodule
