// Beamformer stream ingress.
// We register every accepted beat once, count beats and rows ourselves and tag
// the beats of a ping with start, take and end flags that travel with the data.
// After a reset the beats are discarded up to the end of a row marked as a
// ping's last. The ping's first beat also copies the shadow configuration into
// the staged set when a commit is pending. bf_ready is computed one cycle
// ahead, so that a row that needs a free tile bank, or a ping that finds 16
// pings waiting for their end records, is never started early. Such a held
// first beat is a stall, which we count per row for software.
module wcp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         bf_valid,
  output logic         bf_ready,
  input  logic [63:0]  bf_data,
  input  logic         bf_row_last,
  input  logic         bf_ping_last,

  input  logic [191:0] shadow_coef,
  input  logic [11:0]  shadow_threshold,
  input  logic [15:0]  shadow_roll,
  input  logic         commit_pending,
  output logic         commit_taken,
  output logic         row_error_event,
  output logic         stall_event,
  output logic [15:0]  stall_count,
  input  logic         config_loaded,
  input  logic         bank_release,
  input  logic         end_sent,
  output logic         config_busy,
  output logic         sync_state,
  output logic [11:0]  taken_ping,
  output logic [11:0]  ping_number,
  output logic [11:0]  staged_threshold,
  output logic [15:0]  staged_roll,

  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic         beat_row_start,
  output logic         beat_ping_start,
  output logic         beat_ping_take,
  output logic         beat_ping_end,
  output logic [11:0]  row_index,
  output logic [23:0]  row_taps
);

  logic        ready_q;
  logic [7:0]  beat_count;
  logic [11:0] row_count;
  logic        row_overflow;
  logic        last_row;
  logic        ping_first;
  logic [1:0]  free_banks;
  logic [4:0]  pings_waiting;
  logic        force_take;
  logic        take_delayed;
  logic        error_delayed;
  logic [191:0] staged_coef;

  logic accept;
  logic counting;
  logic first_beat;
  logic last_beat;
  logic bank_row;
  logic next_bank_row;
  logic needs_bank;
  logic needs_room;
  logic take;
  logic ping_end;
  logic row_error;
  logic no_free_bank;
  logic no_room;
  logic hold_same;
  logic hold_next;
  logic [4:0] waiting_next;

  assign bf_ready = ready_q & ~reset;
  assign accept   = bf_valid & ready_q;
  assign counting = accept & ~sync_state;

  // Position of the beat at the port
  // Rows 32k + 15 complete the first decimation window of a bank.
  assign first_beat    = beat_count == 8'd0;
  assign last_beat     = beat_count == 8'd255;
  assign bank_row      = row_count[4:0] == 5'd15;
  assign next_bank_row = row_count[4:0] == 5'd14;
  assign needs_bank    = first_beat & bank_row;
  assign needs_room    = first_beat & ping_first;

  assign take      = counting & ping_first & (force_take | commit_pending) & ~config_busy;
  assign ping_end  = counting & last_beat & (last_row | bf_ping_last);
  assign row_error = counting & (last_beat ^ bf_row_last);

  // Ready for the next cycle, with and without a transfer in this one
  assign waiting_next = pings_waiting + {4'd0, ping_end} - {4'd0, end_sent};
  assign no_room      = waiting_next[4];
  assign no_free_bank = free_banks == 2'd0 && !bank_release;
  assign hold_same    = ~sync_state & (needs_bank & no_free_bank | needs_room & no_room);
  assign hold_next    = ~sync_state & last_beat & ((bf_ping_last | last_row) ? no_room : next_bank_row & no_free_bank);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= accept ? ~hold_next : ~hold_same;
    end
  end

  // Discard state and beat position
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_state <= 1'b1;
      beat_count <= 8'd0;
      last_row   <= 1'b0;
      ping_first <= 1'b1;
    end else if (accept && sync_state) begin
      sync_state <= ~(bf_ping_last & bf_row_last);
    end else if (counting) begin
      beat_count <= beat_count + 8'd1;
      ping_first <= 1'b0;
      if (ping_end) begin
        last_row   <= 1'b0;
        ping_first <= 1'b1;
      end else if (last_beat) begin
        last_row <= 1'b0;
      end else begin
        last_row <= last_row | bf_ping_last;
      end
    end
  end

  // Row counter
  logic row_load;
  logic row_clk;

  assign row_load = reset | (counting & last_beat);

  wcp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset || ping_end) begin
      row_count    <= 12'd0;
      row_overflow <= 1'b0;
    end else begin
      row_count    <= row_count + 12'd1;
      row_overflow <= row_overflow | (row_count == 12'd4095);
    end
  end

  // Ping number
  logic ping_load;
  logic ping_clk;

  assign ping_load = reset | ping_end;

  wcp_clock_gate u_ping_gate (
    .clk         (clk),
    .enable      (ping_load),
    .test_enable (scan_en),
    .gated_clk   (ping_clk)
  );

  always_ff @(posedge ping_clk) begin
    if (reset) begin
      ping_number <= 12'd0;
    end else begin
      ping_number <= ping_number + 12'd1;
    end
  end

  // Tile bank credits, and pings whose end records have not left
  // The count stops at 16, since a ping's first beat then waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_banks    <= 2'd2;
      pings_waiting <= 5'd0;
    end else begin
      free_banks    <= free_banks + {1'b0, bank_release} - {1'b0, counting & needs_bank};
      pings_waiting <= waiting_next;
    end
  end

  // Commit, configuration busy and status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      force_take      <= 1'b1;
      config_busy     <= 1'b0;
      take_delayed    <= 1'b0;
      commit_taken    <= 1'b0;
    end else begin
      if (take) begin
        force_take <= 1'b0;
      end
      config_busy     <= take | (config_busy & ~config_loaded);
      take_delayed    <= take;
      commit_taken    <= take | take_delayed;
    end
  end

  // Row error
  // Stretched to two cycles for the clk_axi edge, like the stall event. The
  // stretch has no reset, so that an error in the last cycles before a core
  // reset still reaches STATUS, and a beat offered while the core domain is
  // in reset is no error.
  logic row_error_cycle;

  assign row_error_cycle = row_error & ~reset;

  always_ff @(posedge clk) begin
    error_delayed   <= row_error_cycle;
    row_error_event <= row_error_cycle | error_delayed;
  end

  // Ping that took the staged set
  logic taken_load;
  logic taken_clk;

  assign taken_load = reset | take;

  wcp_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (taken_load),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (reset) begin
      taken_ping <= 12'd0;
    end else begin
      taken_ping <= ping_number;
    end
  end

  // Stall status
  // bf_ready is low in reset as well, which is no stall. The event is
  // stretched to two cycles like the row error, so that a clk_axi edge sees
  // it, and it has no reset, so that a stall just before a core reset still
  // reaches STATUS. A row's wait is counted in its first cycle only.
  logic stall_cycle;
  logic stall_delayed;

  assign stall_cycle = bf_valid & ~bf_ready & ~reset & ~sync_state & (needs_bank | needs_room);

  always_ff @(posedge clk) begin
    stall_delayed <= stall_cycle;
    stall_event   <= stall_cycle | stall_delayed;
  end

  logic stall_count_load;
  logic stall_count_clk;

  assign stall_count_load = reset | (stall_cycle & ~stall_delayed & stall_count != 16'hFFFF);

  wcp_clock_gate u_stall_count_gate (
    .clk         (clk),
    .enable      (stall_count_load),
    .test_enable (scan_en),
    .gated_clk   (stall_count_clk)
  );

  always_ff @(posedge stall_count_clk) begin
    if (reset) begin
      stall_count <= 16'd0;
    end else begin
      stall_count <= stall_count + 16'd1;
    end
  end

  // Staged configuration set
  // The staged set is not reset: the first ping after every reset takes it
  // before any unit reads it.
  logic staged_clock;

  wcp_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_coef      <= shadow_coef;
    staged_threshold <= shadow_threshold;
    staged_roll      <= shadow_roll;
  end

  // Beat stream to the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid      <= 1'b0;
      beat_row_start  <= 1'b0;
      beat_ping_start <= 1'b0;
      beat_ping_take  <= 1'b0;
      beat_ping_end   <= 1'b0;
    end else begin
      beat_valid      <= counting;
      beat_row_start  <= counting & first_beat;
      beat_ping_start <= counting & ping_first;
      beat_ping_take  <= take;
      beat_ping_end   <= ping_end;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= bf_data;
  end

  // Row number for the gain curve, held from the row's first beat on
  assign row_index = row_overflow ? 12'd4095 : row_count;

  // Decimator taps of the row: h[row & 15] and h[(row & 15) ^ 8]
  // Loaded one cycle after the row's first beat, so that a ping's first row
  // sees the set it took. The lanes load them at their own row start, a fixed
  // number of cycles later and well inside the row.
  logic taps_clk;

  wcp_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_row_start),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    row_taps <= {staged_coef[12 * (row_count[3:0] ^ 4'd8) +: 12], staged_coef[12 * row_count[3:0] +: 12]};
  end

endmodule
