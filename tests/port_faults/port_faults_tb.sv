// Bank back-pressure, resynchronization and AXI acceptance around a core reset, at the ports of wcp
`timescale 1ns/1ps

module port_faults_tb;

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
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_PINGS     = 12'h018;
  localparam logic [11:0] ADDR_STALLS    = 12'h01C;
  localparam logic [11:0] ADDR_GAIN      = 12'h400;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] STATUS_ROW_ERROR = 32'h04;
  localparam logic [31:0] STATUS_SYNC      = 32'h08;
  localparam logic [31:0] STATUS_STALL     = 32'h10;

  localparam int UNITY_GAIN = 4096;

  // Pings that may wait for their end records before a first beat is held
  localparam int PINGS_WAITING_MAX = 16;

  // Ways of marking the last row with bf_ping_last
  localparam int MARK_LAST_BEAT = 0;
  localparam int MARK_WHOLE_ROW = 1;
  localparam int MARK_FROM_100  = 2;
  localparam int MARK_ENDS      = 3;
  localparam int MARK_TO_127    = 4;

  real    period_ns;
  real    drive_delay;
  string  test_name;
  int     error_count;
  longint watchdog_cycles;

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // Rising clk_core edges are numbered from 0, and clk_axi rises at the even ones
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

  longint edge_count = -1;

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  function automatic bit axi_edge(input longint number);
    return number % 2 == 0;
  endfunction

  // The clk_axi edge before edge number
  function automatic longint axi_edge_before(input longint number);
    return axi_edge(number) ? number - 2 : number - 1;
  endfunction

  // After core_tick the bench stands just after edge edge_count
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

  task automatic fail(input string message, input bit always_shown = 1'b0);
    error_count++;
    if (error_count <= 40 || always_shown)
      $display("ERROR %0d ns, edge %0d: %s", $time, edge_count, message);
  endtask

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // A wait that gives up: fails and ends the run after limit cycles from since
  task automatic tick_within(input longint since, input longint limit, input string what);
    core_tick();
    if (edge_count - since > limit) begin
      fail($sformatf("time-out after %0d cycles: %s", limit, what), 1'b1);
      finish_bench();
    end
  endtask

  initial begin
    longint count;
    count = 0;
    forever begin
      @(posedge clk_core);
      count++;
      if (watchdog_cycles > 0 && count > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", count), 1'b1);
        finish_bench();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Port monitor
  //--------------------------------------------------------------------------

  // Sampled at the falling edge after edge e: a handshake seen here happens
  // at edge e + 1, and a level seen here is the one of the cycle after e.

  // Core reset as seen at bf_ready
  bit     reset_pending;
  bit     core_up;
  longint reset_fall_edge;
  longint reset_edge;
  longint release_edge;

  // Framing of the stream by the rules, from the start-up beat on
  bit     framed;
  int     next_row;
  int     next_beat;
  bit     row_is_last;
  int     pings_done;
  int     ends_seen;
  longint ping_first_edges [$];
  longint ping_last_edges [$];
  longint beats_accepted;
  longint last_accept_edge;

  // bf_ready checks: place of a hold, and none at all
  bit     check_ready;
  bit     no_hold_expected;
  string  fault;
  string  fault_before;
  longint hold_cycles;

  // Stall events and rows that had one
  longint stall_cycles;
  int     stalled_rows;
  bit     row_stalled;

  // Records
  logic [63:0] end_records [$];
  longint end_edges [$];
  int     sample_records;

  // AXI handshakes and responses
  longint read_accepts [$];
  longint write_accepts [$];
  longint read_responses [$];
  logic [31:0] read_data [$];
  logic [1:0]  read_resps [$];
  longint write_responses [$];
  logic [1:0]  write_resps [$];
  bit     log_readies;
  logic [2:0] readies [longint];

  // End records count one edge late: in the cycle after edge e, those sent
  // up to edge e - 1
  int     ends_lagged;
  int     ends_previous;

  function automatic int pings_waiting();
    return pings_done - ends_lagged;
  endfunction

  always @(negedge clk_core) begin
    ends_lagged = ends_previous;
    ends_previous = ends_seen;

    // Core reset
    if (reset_pending && bf_ready !== 1'b1) begin
      reset_edge = edge_count;
      reset_pending = 1'b0;
      core_up = 1'b0;
      framed = 1'b0;
      row_stalled = 1'b0;
    end else if (!core_up && !reset_pending && rst_core_n === 1'b1 && bf_ready === 1'b1) begin
      core_up = 1'b1;
      release_edge = edge_count;
    end

    // bf_ready in this cycle, reported once for each run of faulty cycles
    fault = "";
    if (core_up && check_ready) begin
      if (!framed) begin
        if (bf_ready !== 1'b1)
          fault = "bf_ready low in the discard state";
      end else if (next_row == 0 && next_beat == 0) begin
        if ((bf_ready !== 1'b1) != (pings_waiting() >= PINGS_WAITING_MAX))
          fault = $sformatf("bf_ready %b at a ping's first beat with %0d pings waiting for their end records",
                            bf_ready, pings_waiting());
      end else if (bf_ready !== 1'b1 && !(next_beat == 0 && next_row % 32 == 15)) begin
        fault = $sformatf("bf_ready low at row %0d, beat %0d of a ping", next_row, next_beat);
      end
    end
    if (core_up && framed && no_hold_expected && bf_ready !== 1'b1)
      fault = $sformatf("bf_ready low at row %0d, beat %0d with rec_ready held high", next_row, next_beat);
    if (core_up && framed && bf_ready !== 1'b1)
      hold_cycles++;
    if (fault != "" && fault != fault_before)
      fail({fault, ", from this cycle on"});
    fault_before = fault;
    if (core_up && framed && bf_valid === 1'b1 && bf_ready !== 1'b1 && next_beat == 0) begin
      stall_cycles++;
      row_stalled = 1'b1;
    end

    // Beat transfer
    if (bf_valid === 1'b1 && bf_ready === 1'b1) begin
      beats_accepted++;
      last_accept_edge = edge_count + 1;
      if (!framed) begin
        if (core_up && bf_ping_last === 1'b1 && bf_row_last === 1'b1) begin
          framed = 1'b1;
          next_row = 0;
          next_beat = 0;
          row_is_last = 1'b0;
          pings_done = 0;
          ends_seen = 0;
          ends_previous = 0;
        end
      end else begin
        if (next_beat == 0) begin
          if (row_stalled)
            stalled_rows++;
          row_stalled = 1'b0;
          if (next_row == 0)
            ping_first_edges.push_back(edge_count + 1);
        end
        if (bf_ping_last === 1'b1)
          row_is_last = 1'b1;
        if (next_beat < 255) begin
          next_beat++;
        end else begin
          next_beat = 0;
          if (row_is_last) begin
            next_row = 0;
            pings_done++;
            ping_last_edges.push_back(edge_count + 1);
          end else begin
            next_row++;
          end
          row_is_last = 1'b0;
        end
      end
    end

    // Record transfer
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (rec_last !== rec_data[63])
        fail($sformatf("record %h with rec_last %b", rec_data, rec_last));
      if (rec_last === 1'b1) begin
        end_records.push_back(rec_data);
        end_edges.push_back(edge_count + 1);
        ends_seen++;
      end else begin
        sample_records++;
      end
    end

    // AXI, at the clk_axi edge that follows
    if (!clk_axi) begin
      if (log_readies)
        readies[edge_count + 1] = {axi_awready, axi_wready, axi_arready};
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        read_accepts.push_back(edge_count + 1);
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        write_accepts.push_back(edge_count + 1);
        if (!(axi_wvalid === 1'b1 && axi_wready === 1'b1))
          fail("write address accepted without its data");
      end else if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        fail("write data accepted without its address");
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        read_responses.push_back(edge_count + 1);
        read_data.push_back(axi_rdata);
        read_resps.push_back(axi_rresp);
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        write_responses.push_back(edge_count + 1);
        write_resps.push_back(axi_bresp);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic power_up();
    longint since;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    fbus_rst_n = 1'b0;
    repeat (12) core_tick();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    fbus_rst_n = 1'b1;
    since = edge_count;
    while (!core_up)
      tick_within(since, 200, "bf_ready after the power-up reset");
    repeat (12) core_tick();
  endtask

  // R is found at bf_ready, so it must be high when rst_core_n falls
  int reset_lag_shown;

  function automatic string from_reset(input longint number);
    if (number >= reset_edge)
      return $sformatf("R+%0d", number - reset_edge);
    return $sformatf("R-%0d", reset_edge - number);
  endfunction

  task automatic core_reset(input int low_cycles = 10);
    longint since;
    if (!core_up || bf_ready !== 1'b1) begin
      fail("core reset: bf_ready is not high when rst_core_n falls, so R cannot be found");
      finish_bench();
    end
    reset_fall_edge = edge_count;
    reset_pending = 1'b1;
    rst_core_n = 1'b0;
    repeat (low_cycles) core_tick();
    rst_core_n = 1'b1;
    if (reset_pending) begin
      fail($sformatf("bf_ready stayed high through %0d cycles of rst_core_n low", low_cycles));
      finish_bench();
    end
    if (reset_lag_shown++ == 0)
      $display("core reset: R is edge %0d, the rising edge %0d with rst_core_n low",
               reset_edge, reset_edge - reset_fall_edge);
    since = edge_count;
    while (!core_up)
      tick_within(since, 200, "bf_ready after the core reset");
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  task automatic to_axi_start();
    if (!axi_edge(edge_count))
      core_tick();
  endtask

  // Each access starts just after a clk_axi edge and waits out a core reset
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] resp, output longint accepted);
    longint start;
    int accepts;
    int responses;
    to_axi_start();
    start = edge_count;
    accepts = write_accepts.size();
    responses = write_responses.size();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (write_accepts.size() == accepts)
      tick_within(start, 400, $sformatf("write of %h not accepted", address));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    accepted = write_accepts[accepts];
    while (write_responses.size() == responses)
      tick_within(start, 800, $sformatf("write of %h got no response", address));
    axi_bready = 1'b0;
    resp = write_resps[responses];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output longint accepted);
    longint start;
    int accepts;
    int responses;
    to_axi_start();
    start = edge_count;
    accepts = read_accepts.size();
    responses = read_responses.size();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (read_accepts.size() == accepts)
      tick_within(start, 400, $sformatf("read of %h not accepted", address));
    axi_arvalid = 1'b0;
    accepted = read_accepts[accepts];
    while (read_responses.size() == responses)
      tick_within(start, 800, $sformatf("read of %h got no response", address));
    axi_rready = 1'b0;
    data = read_data[responses];
    resp = read_resps[responses];
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    axi_write(address, data, resp, accepted);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %h answered %b", address, resp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    axi_read(address, data, resp, accepted);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, resp));
  endtask

  task automatic write_gains(input int count);
    for (int point = 0; point < count; point++)
      write_reg(ADDR_GAIN + 12'(4 * point), UNITY_GAIN);
  endtask

  //--------------------------------------------------------------------------
  // Beamformer stream
  //--------------------------------------------------------------------------

  longint beat_timeout;
  int     port_row;
  int     port_beat;
  longint sent_firsts [$];

  task automatic send_beat(input bit row_last, input bit ping_last);
    longint presented;
    longint accepted_before;
    presented = edge_count;
    accepted_before = beats_accepted;
    bf_valid = 1'b1;
    bf_data = 64'h0;
    bf_row_last = row_last;
    bf_ping_last = ping_last;
    while (beats_accepted == accepted_before)
      tick_within(presented, beat_timeout, $sformatf("beat %0d of row %0d not accepted", port_beat, port_row));
    bf_valid = 1'b0;
  endtask

  function automatic bit ping_mark(input int mark, input int beat);
    case (mark)
      MARK_WHOLE_ROW: return 1'b1;
      MARK_FROM_100:  return beat >= 100;
      MARK_ENDS:      return beat == 0 || beat == 255;
      MARK_TO_127:    return beat <= 127 || beat == 255;
      default:        return beat == 255;
    endcase
  endfunction

  // Zero data, so no sample is ever flagged
  task automatic send_ping(input int rows, input int mark = MARK_LAST_BEAT);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < 256; beat++) begin
        port_row = row;
        port_beat = beat;
        send_beat(beat == 255, row == rows - 1 && ping_mark(mark, beat));
        if (row == 0 && beat == 0)
          sent_firsts.push_back(last_accept_edge);
      end
    end
  endtask

  task automatic startup_beat();
    send_beat(1'b1, 1'b1);
    if (!framed)
      fail("the start-up beat did not end the discard state in the bench's framing");
    ping_first_edges.delete();
    ping_last_edges.delete();
  endtask

  //--------------------------------------------------------------------------
  // End records
  //--------------------------------------------------------------------------

  task automatic clear_records();
    end_records.delete();
    end_edges.delete();
    sample_records = 0;
  endtask

  function automatic int decimated_rows(input int rows);
    return rows < 16 ? 0 : (rows - 8) / 8;
  endfunction

  task automatic wait_records(input string when, input int count);
    longint since;
    since = edge_count;
    while (end_records.size() < count)
      tick_within(since, 60000, $sformatf("%s: %0d of %0d end records", when, end_records.size(), count));
  endtask

  // One end record per ping, in order, from ping number first_ping on
  task automatic expect_end_records(input string when, input int lengths [$], input int first_ping = 0,
                                    input int quiet_cycles = 1000);
    logic [63:0] record;
    int ping;
    wait_records(when, lengths.size());
    repeat (quiet_cycles) core_tick();
    if (end_records.size() != lengths.size())
      fail($sformatf("%s: %0d end records for %0d pings", when, end_records.size(), lengths.size()));
    if (sample_records != 0)
      fail($sformatf("%s: %0d sample records from zero data", when, sample_records));
    for (int index = 0; index < lengths.size() && index < end_records.size(); index++) begin
      record = end_records[index];
      ping = (first_ping + index) % 4096;
      if (record[59:48] != ping || record[47:35] != decimated_rows(lengths[index]) || record[31:0] != 0)
        fail($sformatf("%s: end record %0d is %h (ping %0d, %0d decimated rows, %0d samples), expected ping %0d with %0d decimated rows of %0d rows and 0 samples",
                       when, index, record, record[59:48], record[47:35], record[31:0],
                       ping, decimated_rows(lengths[index]), lengths[index]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Test bank_rate and rate_long
  //--------------------------------------------------------------------------

  task automatic rate_sequence(input string name, input int lengths [$], output longint cycles);
    int rows;
    core_reset();
    clear_records();
    startup_beat();
    rows = 0;
    hold_cycles = 0;
    foreach (lengths[index]) begin
      send_ping(lengths[index]);
      rows += lengths[index];
    end
    cycles = 0;
    if (ping_first_edges.size() != lengths.size() || ping_last_edges.size() != lengths.size()) begin
      fail($sformatf("%s: %0d pings framed for %0d sent", name, ping_last_edges.size(), lengths.size()));
      return;
    end
    for (int index = 1; index < lengths.size(); index++)
      if (ping_first_edges[index] != ping_last_edges[index - 1] + 1)
        fail($sformatf("%s: ping %0d took its first beat %0d cycles after the last beat of ping %0d",
                       name, index, ping_first_edges[index] - ping_last_edges[index - 1], index - 1));
    cycles = ping_last_edges[$] - ping_first_edges[0] + 1;
    if (cycles != 256 * rows)
      fail($sformatf("%s: %0d rows took %0d cycles, not %0d", name, rows, cycles, 256 * rows));
    expect_end_records(name, lengths);
    $display("%s: %0d rows in %0d cycles, bf_ready low in %0d of them", name, rows, cycles, hold_cycles);
  endtask

  task automatic run_bank_rate();
    int lengths [$];
    longint cycles;
    check_ready = 1'b1;
    no_hold_expected = 1'b1;
    write_gains(8);

    rate_sequence("48, 16", '{48, 16}, cycles);
    rate_sequence("24, 1, 1", '{24, 1, 1}, cycles);
    rate_sequence("40, 4, 4", '{40, 4, 4}, cycles);
    rate_sequence("55, 40", '{55, 40}, cycles);

    for (int k = 1; k <= 2; k++)
      for (int rows = 32 * k + 16; rows <= 32 * k + 23; rows++)
        rate_sequence($sformatf("%0d, 16", rows), '{rows, 16}, cycles);

    lengths = '{48};
    repeat (20) lengths.push_back(1);
    rate_sequence("48, 20 x 1", lengths, cycles);
  endtask

  task automatic run_rate_long();
    longint cycles;
    real rate;
    check_ready = 1'b1;
    no_hold_expected = 1'b1;
    write_gains(64);
    rate_sequence("80, 80, 1008, 1008, 1008", '{80, 80, 1008, 1008, 1008}, cycles);
    if (cycles > 0) begin
      rate = 3184.0 / (cycles * period_ns * 1.0e-9);
      $display("rate_long: 3184 rows in %0d cycles at %0.1f ns, %0d rows/s", cycles, period_ns, longint'($floor(rate)));
    end
  endtask

  //--------------------------------------------------------------------------
  // Test bank_hold
  //--------------------------------------------------------------------------

  // One cycle of rec_ready high while an end record waits; returns the edge
  // of its transfer
  task automatic pulse_record(input string when, output longint transfer);
    longint since;
    int ends;
    since = edge_count;
    while (rec_valid !== 1'b1)
      tick_within(since, 5000, $sformatf("%s: no record offered", when));
    ends = end_edges.size();
    rec_ready = 1'b1;
    core_tick();
    rec_ready = 1'b0;
    transfer = edge_count;
    if (end_edges.size() != ends + 1 || end_edges[$] != transfer)
      fail($sformatf("%s: rec_ready high at edge %0d transferred no end record", when, transfer));
  endtask

  task automatic expect_first_beat(input string when, input int ping, input longint edge_expected);
    longint since;
    since = edge_count;
    while (ping_first_edges.size() <= ping)
      tick_within(since, 2000, $sformatf("%s: first beat of ping %0d", when, ping));
    if (ping_first_edges[ping] != edge_expected)
      fail($sformatf("%s: first beat of ping %0d accepted at edge %0d, expected %0d",
                     when, ping, ping_first_edges[ping], edge_expected));
  endtask

  task automatic wait_pings_done(input string when, input int count, input longint limit);
    longint since;
    since = edge_count;
    while (pings_done < count)
      tick_within(since, limit, $sformatf("%s: %0d of %0d pings accepted", when, pings_done, count));
  endtask

  // Ping full is the first to find PINGS_WAITING_MAX pings waiting
  task automatic hold_control();
    longint transfer;
    longint first;
    int full;
    full = PINGS_WAITING_MAX;

    // The waiting pings fill the count
    wait_pings_done("rec_ready low", full, full * 256 + 1000);
    repeat (300) core_tick();
    if (ping_first_edges.size() != full)
      fail($sformatf("ping %0d was accepted with %0d pings waiting", full, full));

    // One record transfer lets the next ping in two edges later
    pulse_record("after a long wait", transfer);
    expect_first_beat("after a long wait", full, transfer + 2);

    // Transfer in the first cycle of the next wait
    wait_pings_done("first ping let in", full + 1, 1000);
    pulse_record("first cycle of the wait", transfer);
    expect_first_beat("first cycle of the wait", full + 1, transfer + 2);

    // Transfer at the edge of a ping's last beat, which counts only from the
    // next edge, so the next ping waits one cycle
    first = ping_first_edges[full + 1];
    wait_after_edge(first + 254);
    pulse_record("at the last beat", transfer);
    if (transfer != first + 255)
      fail($sformatf("at the last beat: transfer at %0d, planned at %0d", transfer, first + 255));
    expect_first_beat("at the last beat", full + 2, transfer + 2);

    // Transfer in the middle of a ping
    wait_after_edge(ping_first_edges[full + 2] + 100);
    pulse_record("mid-ping", transfer);
    expect_first_beat("mid-ping", full + 3, ping_first_edges[full + 2] + 256);

    // Two transfers a few cycles apart during a wait
    wait_pings_done("after the mid-ping transfer", full + 4, 1000);
    repeat (50) core_tick();
    pulse_record("first of two", transfer);
    expect_first_beat("first of two", full + 4, transfer + 2);
    repeat (3) core_tick();
    pulse_record("second of two", transfer);
    expect_first_beat("second of two", full + 5, ping_first_edges[full + 4] + 256);

    // The next ping waits until the records flow again
    wait_pings_done("after two transfers", full + 6, 1000);
    repeat (200) core_tick();
    rec_ready = 1'b1;
  endtask

  task automatic check_stall_registers(input string when, input bit stall_expected);
    logic [31:0] status;
    logic [31:0] stalls;
    read_reg(ADDR_STALLS, stalls);
    read_reg(ADDR_STATUS, status);
    $display("%s: %0d stall cycles, %0d stalled rows, STALLS %h, STATUS %h",
             when, stall_cycles, stalled_rows, stalls, status);
    if (stalls !== 32'(stalled_rows))
      fail($sformatf("%s: STALLS reads %h, %0d rows had a stall event", when, stalls, stalled_rows));
    if (status[4] !== stall_expected)
      fail($sformatf("%s: STATUS.STALL reads %b after %s", when, status[4],
                     stall_expected ? "stall events" : "none since it was cleared"));
  endtask

  task automatic run_bank_hold();
    int lengths [$];
    int pings;
    longint phase_stalls;
    logic [31:0] status;

    check_ready = 1'b1;
    beat_timeout = 200000;
    write_gains(5);
    read_reg(ADDR_STATUS, status);
    if (status[4] !== 1'b0)
      fail($sformatf("STATUS.STALL reads 1 before any stall (STATUS %h)", status));

    // rec_ready is low from the power-up reset on
    clear_records();
    startup_beat();
    pings = PINGS_WAITING_MAX + 8;
    fork
      repeat (pings) send_ping(1);
      hold_control();
    join
    lengths = {};
    repeat (pings) lengths.push_back(1);
    expect_end_records("one-row pings", lengths);
    if (stalled_rows == 0)
      fail("one-row pings: no first beat waited");
    check_stall_registers("one-row pings", 1'b1);
    write_reg(ADDR_STATUS, STATUS_STALL);
    repeat (4) core_tick();
    check_stall_registers("STALL cleared", 1'b0);

    // Longer pings with the records held, where only banks can hold a row
    clear_records();
    phase_stalls = stall_cycles;
    rec_ready = 1'b0;
    lengths = '{48, 16, 16, 16, 16};
    fork
      foreach (lengths[index])
        send_ping(lengths[index]);
      begin
        wait_pings_done("long pings", pings + 3, 200000);
        repeat (3000) core_tick();
        rec_ready = 1'b1;
      end
    join
    expect_end_records("long pings", lengths, pings);
    check_stall_registers("long pings", stall_cycles > phase_stalls);
  endtask

  //--------------------------------------------------------------------------
  // Test resync
  //--------------------------------------------------------------------------

  task automatic expect_sync(input string when, input bit sync);
    logic [31:0] status;
    read_reg(ADDR_STATUS, status);
    if (status[3] !== sync)
      fail($sformatf("%s: STATUS %h, SYNC %b, expected %b", when, status, status[3], sync));
  endtask

  // Clears ROW_ERROR once the first processed ping is under way
  task automatic clear_row_error(input string when, input int sent_before);
    longint since;
    since = edge_count;
    while (sent_firsts.size() <= sent_before)
      tick_within(since, 20000, $sformatf("%s: first ping after the discard not started", when));
    repeat (16) core_tick();
    write_reg(ADDR_STATUS, STATUS_ROW_ERROR);
    repeat (12) core_tick();
    expect_sync($sformatf("%s, first ping under way", when), 1'b0);
  endtask

  // A SYNC of 1 counts only if the port has not yet sent the beat that ends
  // the discard state, so the read must come back before that beat
  task automatic expect_discarding(input string when);
    expect_sync(when, 1'b1);
    if (framed)
      fail($sformatf("%s: the discard check came too late", when));
  endtask

  task automatic expect_clean_end(input string name, input int lengths [$]);
    logic [31:0] status;
    expect_end_records(name, lengths);
    read_reg(ADDR_STATUS, status);
    $display("%s: STATUS %h after %0d pings", name, status, lengths.size());
    if (status[2] !== 1'b0 || status[3] !== 1'b0)
      fail($sformatf("%s: STATUS %h, ROW_ERROR %b and SYNC %b after the pings, expected both 0",
                     name, status, status[2], status[3]));
  endtask

  // Pings of equal length after a start-up beat, with a second core reset at
  // beat reset_beat of row reset_row of ping reset_ping (counted from 0).
  // The pings of lengths follow the one that the reset cuts.
  task automatic resync_trial(input string name, input int mark, input int rows, input int reset_ping,
                              input int reset_row, input int reset_beat, input int lengths [$]);
    core_reset();
    sent_firsts.delete();
    send_beat(1'b1, 1'b1);
    fork
      begin
        repeat (reset_ping + 1) send_ping(rows, mark);
        foreach (lengths[index])
          send_ping(lengths[index], mark);
      end
      begin
        longint since;
        since = edge_count;
        while (!(sent_firsts.size() == reset_ping + 1 && port_row == reset_row && port_beat == reset_beat))
          tick_within(since, 256 * rows * (reset_ping + 1) + 1000,
                      $sformatf("%s: row %0d, beat %0d of ping %0d not reached", name, reset_row, reset_beat, reset_ping));
        core_reset();
        clear_records();
        repeat (40) core_tick();
        expect_discarding($sformatf("%s, row %0d, beat %0d after the reset", name, port_row, port_beat));
        clear_row_error(name, reset_ping + 1);
      end
    join
    expect_clean_end(name, lengths);
  endtask

  // One beat with bf_ping_last after the core reset. With bf_row_last as
  // well it ends the discard state at once. Alone it does not, and the ping
  // of rows_discarded rows after it must be discarded through its last beat.
  task automatic lone_trial(input string name, input bit row_last, input int rows_discarded, input int lengths [$]);
    core_reset();
    sent_firsts.delete();
    clear_records();
    repeat (40) core_tick();
    expect_sync($sformatf("%s, before the lone beat", name), 1'b1);
    send_beat(row_last, 1'b1);
    repeat (12) core_tick();

    if (row_last) begin
      expect_sync($sformatf("%s, after the lone beat", name), 1'b0);
      fork
        foreach (lengths[index])
          send_ping(lengths[index]);
        clear_row_error(name, 0);
      join
    end else begin
      expect_discarding($sformatf("%s, after the lone beat", name));
      fork
        begin
          send_ping(rows_discarded);
          foreach (lengths[index])
            send_ping(lengths[index]);
        end
        begin
          longint since;
          since = edge_count;
          while (!(sent_firsts.size() == 1 && port_row == rows_discarded - 1 && port_beat == 100))
            tick_within(since, 256 * rows_discarded + 1000, $sformatf("%s: last row of the first ping not reached", name));
          expect_discarding($sformatf("%s, last row of the first ping", name));
          clear_row_error(name, 1);
        end
      join
    end
    expect_clean_end(name, lengths);
  endtask

  task automatic run_resync();
    int seventeen [$];
    int ones [$];
    seventeen = '{17, 17, 17, 17};
    ones = '{1, 1, 1, 1, 1, 1, 1, 1};
    write_gains(3);

    // Reset in row 5 of a 20-row ping
    resync_trial("ping_last on the whole last row", MARK_WHOLE_ROW, 20, 0, 5, 100, seventeen);
    resync_trial("ping_last on beat 255", MARK_LAST_BEAT, 20, 0, 5, 100, seventeen);
    resync_trial("ping_last on beats 100 to 255", MARK_FROM_100, 20, 0, 5, 100, seventeen);
    resync_trial("ping_last on beats 0 and 255", MARK_ENDS, 20, 0, 5, 100, seventeen);
    resync_trial("ping_last on beats 0 to 127 and 255", MARK_TO_127, 20, 0, 5, 100, seventeen);

    // Reset in the marked row
    resync_trial("reset at beat 64 of the last row, ping_last on beats 0 to 127 and 255",
                 MARK_TO_127, 20, 0, 19, 64, seventeen);
    resync_trial("reset at beat 100 of the last row, ping_last on beats 0 and 255",
                 MARK_ENDS, 20, 0, 19, 100, seventeen);
    resync_trial("one-row pings with ping_last on every beat, reset at beat 100 of the third",
                 MARK_WHOLE_ROW, 1, 2, 0, 100, ones);

    // Lone start-up beats
    lone_trial("lone start-up beat with both markers", 1'b1, 0, seventeen);
    lone_trial("lone start-up beat with ping_last alone", 1'b0, 40, seventeen);
  endtask

  //--------------------------------------------------------------------------
  // Accesses around a core reset
  //--------------------------------------------------------------------------

  // One access that starts just after clk_axi edge request, and a core reset
  // whose rst_core_n falls just after edge request + offset
  longint trial_accepted;
  longint trial_responses;
  logic [1:0]  trial_resp;
  logic [31:0] trial_data;

  task automatic reset_access(input bit write, input logic [11:0] address, input int offset);
    longint request;
    longint fall;
    int responses;
    to_axi_start();
    request = edge_count + 10;
    fall = request + offset;
    responses = write ? write_responses.size() : read_responses.size();
    readies.delete();
    log_readies = 1'b1;
    fork
      begin
        wait_after_edge(request);
        if (write)
          axi_write(address, 32'd256, trial_resp, trial_accepted);
        else
          axi_read(address, trial_data, trial_resp, trial_accepted);
      end
      begin
        wait_after_edge(fall);
        core_reset();
      end
    join
    repeat (40) core_tick();
    log_readies = 1'b0;
    trial_responses = (write ? write_responses.size() : read_responses.size()) - responses;
  endtask

  // The slave must be shut from just after the clk_axi edge before R until
  // the core domain is out of reset
  task automatic check_shut(input string label);
    longint boundary;
    boundary = axi_edge_before(reset_edge);
    if (trial_accepted > boundary && trial_accepted <= release_edge)
      fail($sformatf("%s: accepted at %s, after the clk_axi edge before R (%s) with the core domain in reset",
                     label, from_reset(trial_accepted), from_reset(boundary)));
    for (longint number = boundary + 2; number <= release_edge; number += 2) begin
      if (!readies.exists(number))
        fail($sformatf("%s: readies at edge %0d not sampled", label, number));
      else if (readies[number] !== 3'b000)
        fail($sformatf("%s: awready, wready, arready %b at %s, with the core domain in reset",
                       label, readies[number], from_reset(number)));
    end
    if (trial_responses != 1)
      fail($sformatf("%s: %0d responses for one access", label, trial_responses));
  endtask

  int boundary_accepts [2];

  task automatic accept_trial(input string name, input bit write, input logic [11:0] address, input int offset);
    string label;
    bit gain;
    longint boundary;
    reset_access(write, address, offset);
    label = $sformatf("%s, rst_core_n %0d cycles after the request", name, offset);
    boundary = axi_edge_before(reset_edge);
    check_shut(label);
    gain = address >= ADDR_GAIN;
    if (!(trial_resp === RESP_OKAY || (gain && trial_accepted <= boundary && trial_resp === RESP_SLVERR)))
      fail($sformatf("%s: accepted at %s, answered %b", label, from_reset(trial_accepted), trial_resp));
    if (trial_accepted == boundary)
      boundary_accepts[reset_edge % 2]++;
    $display("%s: R %s, accepted at %s, answer %b, bf_ready high again after %s", label,
             axi_edge(reset_edge) ? "even" : "odd", from_reset(trial_accepted), trial_resp, from_reset(release_edge));
    startup_beat();
    repeat (20) core_tick();
  endtask

  task automatic run_axi_reset_accept();
    write_gains(8);
    startup_beat();
    boundary_accepts = '{0, 0};
    for (int offset = 14; offset >= -8; offset--) begin
      accept_trial("read of STATUS", 1'b0, ADDR_STATUS, offset);
      accept_trial("read of GAIN5", 1'b0, ADDR_GAIN + 12'h014, offset);
      accept_trial("write of THRESHOLD", 1'b1, ADDR_THRESHOLD, offset);
      accept_trial("write of GAIN6", 1'b1, ADDR_GAIN + 12'h018, offset);
    end
    $display("accepted at the clk_axi edge before R: %0d trials with R even, %0d with R odd",
             boundary_accepts[0], boundary_accepts[1]);
    if (boundary_accepts[0] == 0 || boundary_accepts[1] == 0)
      fail($sformatf("the sweep reached the clk_axi edge before R in %0d trials with R even and %0d with R odd",
                     boundary_accepts[0], boundary_accepts[1]));
  endtask

  //--------------------------------------------------------------------------
  // Test read_before_reset
  //--------------------------------------------------------------------------

  // Three one-row pings, the last two taking a commit each
  task automatic three_pings();
    logic [31:0] status;
    logic [31:0] pings;
    core_reset();
    clear_records();
    startup_beat();
    send_ping(1);
    write_reg(ADDR_CTRL, 32'h1);
    send_ping(1);
    write_reg(ADDR_CTRL, 32'h1);
    send_ping(1);
    expect_end_records("three pings", '{1, 1, 1}, 0, 20);
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_PINGS, pings);
    if (status !== 32'h0002_0000 || pings !== 32'd3)
      fail($sformatf("three pings: STATUS %h and PINGS %h before the reset, expected 00020000 and 3", status, pings));
  endtask

  int read_offsets_seen [2][int];

  task automatic reset_read_trial(input string name, input logic [11:0] address, input int offset);
    string label;
    int distance;
    logic [31:0] expected;
    int slot;
    three_pings();
    reset_access(1'b0, address, offset);
    label = $sformatf("%s, rst_core_n %0d cycles after the request", name, offset);
    distance = trial_accepted - reset_edge;
    check_shut(label);
    if (trial_resp !== RESP_OKAY)
      fail($sformatf("%s: read at A = %s answered %b", label, from_reset(trial_accepted), trial_resp));
    $display("%s: R %s, A = %s, read %h", label, axi_edge(reset_edge) ? "even" : "odd",
             from_reset(trial_accepted), trial_data);
    if (distance <= -1) begin
      if (distance <= -2)
        expected = address == ADDR_STATUS ? 32'h0002_0000 : 32'd3;
      else
        expected = 32'h0;
      if (trial_data !== expected)
        fail($sformatf("%s: read at A = %s gives %h, expected %h", label, from_reset(trial_accepted),
                       trial_data, expected));
      slot = address == ADDR_STATUS ? 0 : 1;
      if (read_offsets_seen[slot].exists(distance))
        read_offsets_seen[slot][distance]++;
      else
        read_offsets_seen[slot][distance] = 1;
    end
  endtask

  task automatic run_read_before_reset();
    int wanted [$];
    write_gains(2);
    startup_beat();
    wanted = '{-1, -2, -3, -4, -6};
    for (int offset = 9; offset >= -1; offset--) begin
      reset_read_trial("read of STATUS", ADDR_STATUS, offset);
      reset_read_trial("read of PINGS", ADDR_PINGS, offset);
    end
    for (int slot = 0; slot < 2; slot++)
      foreach (wanted[index])
        if (!read_offsets_seen[slot].exists(wanted[index]))
          fail($sformatf("the sweep had no read of %s at A = %s", slot == 0 ? "STATUS" : "PINGS",
                         from_reset(reset_edge + wanted[index])));
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    error_count = 0;
    reset_pending = 1'b0;
    core_up = 1'b0;
    framed = 1'b0;
    next_row = 0;
    next_beat = 0;
    row_is_last = 1'b0;
    pings_done = 0;
    ends_seen = 0;
    ends_previous = 0;
    ends_lagged = 0;
    beats_accepted = 0;
    last_accept_edge = -1;
    check_ready = 1'b0;
    no_hold_expected = 1'b0;
    fault_before = "";
    hold_cycles = 0;
    stall_cycles = 0;
    stalled_rows = 0;
    row_stalled = 1'b0;
    sample_records = 0;
    log_readies = 1'b0;
    reset_lag_shown = 0;
    beat_timeout = 20000;
    port_row = 0;
    port_beat = 0;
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

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
      finish_bench();
    end
    case (test_name)
      "rate_long": watchdog_cycles = 1200000;
      "bank_rate": watchdog_cycles = 800000;
      default:     watchdog_cycles = 300000;
    endcase
    if (test_name == "bank_hold")
      rec_ready = 1'b0;

    power_up();
    case (test_name)
      "bank_rate":         run_bank_rate();
      "rate_long":         run_rate_long();
      "bank_hold":         run_bank_hold();
      "resync":            run_resync();
      "axi_reset_accept":  run_axi_reset_accept();
      "read_before_reset": run_read_before_reset();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d clk_core cycles", test_name, edge_count + 1);
    finish_bench();
  end

endmodule
