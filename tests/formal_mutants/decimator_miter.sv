// Lane 1's decimator against its copy with sum_control reset to 1
module decimator_miter #(
  parameter int PHASE_WIDTH = 14
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   beat_go,
  input logic                   last_row,
  input logic                   take_request,
  input logic [16:0]            magnitude,
  input logic [PHASE_WIDTH-1:0] phase,
  input logic [23:0]            row_taps,
  input logic [7:0]             watch
);

  // Beat stream as the ingress makes it: after a reset the first valid beat
  // starts a ping, every row is 256 valid beats, and a ping ends with the
  // last beat of a row. Control bits: 0 valid, 1 row start, 2 ping start,
  // 3 ping take, 4 ping end.
  logic [7:0] beat;
  logic       ping_first;
  logic       valid;
  logic [4:0] stream;

  assign valid  = beat_go && !reset;
  assign stream = {valid && beat == 8'd255 && last_row,
                   valid && beat == 8'd0 && ping_first && take_request,
                   valid && beat == 8'd0 && ping_first,
                   valid && beat == 8'd0,
                   valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 8'd0;
      ping_first <= 1'b1;
    end else if (valid) begin
      beat <= beat + 8'd1;
      ping_first <= stream[4];
    end
  end

  // Phase wanted, by the CORDIC's rule: rows 0, 8, 16 and so on of a ping
  logic [2:0] phase_row;
  logic [2:0] next_phase_row;
  logic       wanted;

  assign next_phase_row = stream[2] ? 3'd0 : phase_row + 3'd1;
  assign wanted = stream[0] && (stream[1] ? next_phase_row == 3'd0 : phase_row == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_row <= 3'd0;
    end else if (stream[0] && stream[1]) begin
      phase_row <= next_phase_row;
    end
  end

  // The last two stages of the control pipeline, cleared by reset
  logic [4:0] early_control;
  logic       early_wanted;
  logic [4:0] in_control;
  logic       phase_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_control <= 5'd0;
      early_wanted <= 1'b0;
      in_control <= 5'd0;
      phase_wanted <= 1'b0;
    end else begin
      early_control <= stream;
      early_wanted <= wanted;
      in_control <= early_control;
      phase_wanted <= early_wanted;
    end
  end

  // The real decimator (0) and the mutant (1)
  logic               out_valid      [2];
  logic signed [24:0] out_sum        [2];
  logic [13:0]        out_phase      [2];
  logic               out_row_last   [2];
  logic               out_ping_start [2];
  logic               out_ping_take  [2];
  logic               out_ping_end   [2];

  wcp_decimator #(
    .PHASE_WIDTH (PHASE_WIDTH)
  ) u_real (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .early_control (early_control), .in_control (in_control), .phase_wanted (phase_wanted),
    .magnitude (magnitude), .phase (phase), .row_taps (row_taps),
    .out_valid (out_valid[0]), .out_sum (out_sum[0]), .out_phase (out_phase[0]),
    .out_row_last (out_row_last[0]), .out_ping_start (out_ping_start[0]),
    .out_ping_take (out_ping_take[0]), .out_ping_end (out_ping_end[0])
  );

  wcp_decimator_mutant #(
    .PHASE_WIDTH (PHASE_WIDTH)
  ) u_mutant (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .early_control (early_control), .in_control (in_control), .phase_wanted (phase_wanted),
    .magnitude (magnitude), .phase (phase), .row_taps (row_taps),
    .out_valid (out_valid[1]), .out_sum (out_sum[1]), .out_phase (out_phase[1]),
    .out_row_last (out_row_last[1]), .out_ping_start (out_ping_start[1]),
    .out_ping_take (out_ping_take[1]), .out_ping_end (out_ping_end[1])
  );

  // Reset: in the first cycle, and every reset lasts at least 8 cycles
  logic       started = 1'b0;
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset;
    reset_cycles <= reset ? reset_cycles + (reset_cycles != 4'd15) : 4'd0;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started && reset_before && reset_cycles < 4'd8) begin
      assume (reset);
    end
  end

  // Both copies start in the same state
  always_comb begin
    if (!started) begin
      assume (u_real.beam == u_mutant.beam);
      assume (u_real.row == u_mutant.row);
      assume (u_real.old_window == u_mutant.old_window);
      assume (u_real.coef[0] == u_mutant.coef[0]);
      assume (u_real.coef[1] == u_mutant.coef[1]);
      assume (u_real.product_control == u_mutant.product_control);
      assume (u_real.product_wanted == u_mutant.product_wanted);
      assume (u_real.product_beam == u_mutant.product_beam);
      assume (u_real.product_write == u_mutant.product_write);
      assume (u_real.product_zero == u_mutant.product_zero);
      assume (u_real.product_fresh == u_mutant.product_fresh);
      assume (u_real.product_emit == u_mutant.product_emit);
      assume (u_real.product_new_slot == u_mutant.product_new_slot);
      assume (u_real.product_phase == u_mutant.product_phase);
      assume (u_real.product_high[0] == u_mutant.product_high[0]);
      assume (u_real.product_high[1] == u_mutant.product_high[1]);
      assume (u_real.product_low[0] == u_mutant.product_low[0]);
      assume (u_real.product_low[1] == u_mutant.product_low[1]);
      assume (u_real.tap_control == u_mutant.tap_control);
      assume (u_real.tap_wanted == u_mutant.tap_wanted);
      assume (u_real.tap_beam == u_mutant.tap_beam);
      assume (u_real.tap_write == u_mutant.tap_write);
      assume (u_real.tap_zero == u_mutant.tap_zero);
      assume (u_real.tap_fresh == u_mutant.tap_fresh);
      assume (u_real.tap_emit == u_mutant.tap_emit);
      assume (u_real.tap_new_slot == u_mutant.tap_new_slot);
      assume (u_real.tap_phase == u_mutant.tap_phase);
      assume (u_real.tap[0] == u_mutant.tap[0]);
      assume (u_real.tap[1] == u_mutant.tap[1]);
      assume (u_real.sum_control == u_mutant.sum_control);
      assume (u_real.sum_beam == u_mutant.sum_beam);
      assume (u_real.sum_write == u_mutant.sum_write);
      assume (u_real.sum_emit == u_mutant.sum_emit);
      assume (u_real.sum_new_slot == u_mutant.sum_new_slot);
      assume (u_real.sum[0] == u_mutant.sum[0]);
      assume (u_real.sum[1] == u_mutant.sum[1]);
      assume (u_real.sum_phase == u_mutant.sum_phase);
      assume (u_real.checks_armed == u_mutant.checks_armed);
      assume (u_real.g_ram[0].u_ram.read_data == u_mutant.g_ram[0].u_ram.read_data);
      assume (u_real.g_ram[1].u_ram.read_data == u_mutant.g_ram[1].u_ram.read_data);
      assume (u_real.g_ram[0].u_ram.u_macro.dout == u_mutant.g_ram[0].u_ram.u_macro.dout);
      assume (u_real.g_ram[1].u_ram.u_macro.dout == u_mutant.g_ram[1].u_ram.u_macro.dout);
    end
  end

  // SRAMs
  // Both copies' SRAMs start with the same words. For one address, watch,
  // chosen freely and held, dirty records that the copies have written it
  // differently since. A read of any other address gives both copies the
  // same word; this is sound because a first difference at some address
  // would be a failed assertion of the run in which watch is that address.
  // Between reads each port keeps its last word.
  logic [7:0] watch_before;

  always_ff @(posedge clk) begin
    watch_before <= watch;
  end

  always_comb begin
    if (started) begin
      assume (watch == watch_before);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        read_real;
    logic        read_mutant;
    logic [7:0]  read_address;
    logic        write_real;
    logic        write_mutant;
    logic        same_write;
    logic        watch_written;
    logic [31:0] dout_real;
    logic [31:0] dout_mutant;
    logic        dirty = 1'b0;
    logic        real_read_before;
    logic        mutant_read_before;
    logic        read_alike;
    logic [31:0] dout_real_before;
    logic [31:0] dout_mutant_before;

    assign read_real     = u_real.g_ram[s].u_ram.read_enable;
    assign read_mutant   = u_mutant.g_ram[s].u_ram.read_enable;
    assign read_address  = u_real.g_ram[s].u_ram.read_address;
    assign write_real    = u_real.g_ram[s].u_ram.write_enable && u_real.g_ram[s].u_ram.write_address == watch;
    assign write_mutant  = u_mutant.g_ram[s].u_ram.write_enable && u_mutant.g_ram[s].u_ram.write_address == watch;
    assign same_write    = write_real && write_mutant
                           && u_real.g_ram[s].u_ram.write_data == u_mutant.g_ram[s].u_ram.write_data;
    assign watch_written = write_real || write_mutant;
    assign dout_real     = u_real.g_ram[s].u_ram.u_macro.dout;
    assign dout_mutant   = u_mutant.g_ram[s].u_ram.u_macro.dout;

    always_ff @(posedge clk) begin
      if (watch_written) begin
        dirty <= !same_write;
      end
      real_read_before <= read_real;
      mutant_read_before <= read_mutant;
      read_alike <= read_real && read_mutant && u_mutant.g_ram[s].u_ram.read_address == read_address
                    && (read_address != watch || (!dirty && (!watch_written || same_write)));
      dout_real_before <= dout_real;
      dout_mutant_before <= dout_mutant;
    end

    always_comb begin
      if (started) begin
        if (read_alike) begin
          assume (dout_real == dout_mutant);
        end
        if (!real_read_before) begin
          assume (dout_real == dout_real_before);
        end
        if (!mutant_read_before) begin
          assume (dout_mutant == dout_mutant_before);
        end
      end
    end

    // Both copies read alike, and never the watched address while it differs
    always_comb begin
      assert (read_real == read_mutant);
      if (read_real) begin
        assert (u_mutant.g_ram[s].u_ram.read_address == read_address);
        assert (!(read_address == watch && (dirty || (watch_written && !same_write))));
      end
`ifdef NEVER_DIRTY
      assert (!dirty);
`endif
    end
  end

  // Ports
  // Lane 1's valid, row end and ping flags in every cycle out of reset, and
  // its sum and phase when the real copy's valid is set: lane 0 runs the same
  // control, and the threshold unit takes lane 1's sample only with lane 0's
  // valid.
  always_comb begin
    if (started && !reset) begin
      assert (out_valid[0] == out_valid[1]);
      assert (out_row_last[0] == out_row_last[1]);
      assert (out_ping_start[0] == out_ping_start[1]);
      assert (out_ping_take[0] == out_ping_take[1]);
      assert (out_ping_end[0] == out_ping_end[1]);
      if (out_valid[0]) begin
        assert (out_sum[0] == out_sum[1]);
        assert (out_phase[0] == out_phase[1]);
      end
    end
  end

  // State by state
  // These make the assertions above inductive in a few steps. Every register
  // of the two copies is equal, but for the mutant's sum_control valid bit in
  // the cycle after a reset edge, and so are the words that they read. For
  // each slot, written counts the real copy's writes since the last reset.
  // Writing rows write all 256 beams in order, and a row that reads a slot
  // follows a row that wrote all of it, so a word that the copies hold
  // differently (dirty) is always ahead of the writes and never read.
`ifndef PORTS_ONLY
  logic row_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_open <= 1'b0;
    end else if (early_control[0]) begin
      row_open <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (u_real.beam == u_mutant.beam);
      assert (u_real.row == u_mutant.row);
      assert (u_real.old_window == u_mutant.old_window);
      assert (u_real.coef[0] == u_mutant.coef[0]);
      assert (u_real.coef[1] == u_mutant.coef[1]);
      assert (u_real.product_control == u_mutant.product_control);
      assert (u_real.product_wanted == u_mutant.product_wanted);
      assert (u_real.product_beam == u_mutant.product_beam);
      assert (u_real.product_write == u_mutant.product_write);
      assert (u_real.product_zero == u_mutant.product_zero);
      assert (u_real.product_fresh == u_mutant.product_fresh);
      assert (u_real.product_emit == u_mutant.product_emit);
      assert (u_real.product_new_slot == u_mutant.product_new_slot);
      assert (u_real.product_phase == u_mutant.product_phase);
      assert (u_real.product_high[0] == u_mutant.product_high[0]);
      assert (u_real.product_high[1] == u_mutant.product_high[1]);
      assert (u_real.product_low[0] == u_mutant.product_low[0]);
      assert (u_real.product_low[1] == u_mutant.product_low[1]);
      assert (u_real.tap_control == u_mutant.tap_control);
      assert (u_real.tap_wanted == u_mutant.tap_wanted);
      assert (u_real.tap_beam == u_mutant.tap_beam);
      assert (u_real.tap_write == u_mutant.tap_write);
      assert (u_real.tap_zero == u_mutant.tap_zero);
      assert (u_real.tap_fresh == u_mutant.tap_fresh);
      assert (u_real.tap_emit == u_mutant.tap_emit);
      assert (u_real.tap_new_slot == u_mutant.tap_new_slot);
      assert (u_real.tap_phase == u_mutant.tap_phase);
      assert (u_real.tap[0] == u_mutant.tap[0]);
      assert (u_real.tap[1] == u_mutant.tap[1]);
      assert (u_real.sum_control[4:1] == u_mutant.sum_control[4:1]);
      assert (reset_before || u_real.sum_control[0] == u_mutant.sum_control[0]);
      assert (!reset_before || !u_real.sum_control[0]);
      assert (u_real.sum_beam == u_mutant.sum_beam);
      assert (u_real.sum_write == u_mutant.sum_write);
      assert (u_real.sum_emit == u_mutant.sum_emit);
      assert (u_real.sum_new_slot == u_mutant.sum_new_slot);
      assert (u_real.sum[0] == u_mutant.sum[0]);
      assert (u_real.sum[1] == u_mutant.sum[1]);
      assert (u_real.sum_phase == u_mutant.sum_phase);
      assert (u_real.g_ram[0].u_ram.read_data == u_mutant.g_ram[0].u_ram.read_data);
      assert (u_real.g_ram[1].u_ram.read_data == u_mutant.g_ram[1].u_ram.read_data);
      assert (u_real.g_ram[0].u_ram.u_macro.dout == u_mutant.g_ram[0].u_ram.u_macro.dout);
      assert (u_real.g_ram[1].u_ram.u_macro.dout == u_mutant.g_ram[1].u_ram.u_macro.dout);

      // Beat stream against the real copy's beam and row
      if (row_open) begin
        assert (beat == u_real.beam + 8'd1 + 8'(early_control[0]));
      end else begin
        assert (beat == 8'(early_control[0]));
        assert (u_real.row == 4'd0 && !u_real.old_window && u_real.beam == 8'd0);
        if (early_control[0]) begin
          assert (early_control[2]);
        end else begin
          assert (ping_first);
        end
      end
      if (early_control[0]) begin
        assert (early_control[1] == (beat == 8'd1));
      end
      if (early_control[2]) begin
        assert (early_control[0] && early_control[1]);
      end
      assert (early_control[4:1] == 4'd0 || early_control[0]);
      assert (in_control[4:1] == 4'd0 || in_control[0]);
      if (ping_first && early_control[0]) begin
        assert (early_control[4] && beat == 8'd0);
      end
      if (reset_before) begin
        assert (!u_real.old_window);
        if (reset_cycles >= 4'd2) begin
          assert (!u_real.product_emit);
        end
        if (reset_cycles >= 4'd3) begin
          assert (!u_real.tap_emit);
        end
        if (reset_cycles >= 4'd4) begin
          assert (!u_real.sum_emit);
        end
        assert (!row_open && !early_control[0] && !in_control[0]);
        assert (u_real.product_control == 5'd0 && u_real.tap_control == 5'd0);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_count
    logic        write_in;
    logic        write_product;
    logic        write_tap;
    logic        write_sum;
    logic        writes_row;
    logic        reads_row;
    logic [7:0]  written_low;
    logic [10:0] written;
    logic [11:0] total;
    logic [7:0]  total_low;

    assign write_in      = in_control[0] && u_real.write_slot[s];
    assign write_product = u_real.product_control[0] && u_real.product_write[s];
    assign write_tap     = u_real.tap_control[0] && u_real.tap_write[s];
    assign write_sum     = u_real.sum_control[0] && u_real.sum_write[s];
    assign writes_row    = u_real.write_slot[s];
    assign reads_row     = u_real.new_slot == 1'(s) ? !u_real.fresh : u_real.old_window;
    assign total         = 12'(written) + 12'(write_in) + 12'(write_product) + 12'(write_tap) + 12'(write_sum);
    assign total_low     = written_low + 8'(write_in) + 8'(write_product) + 8'(write_tap) + 8'(write_sum);

    always_ff @(posedge clk) begin
      if (reset) begin
        written_low <= 8'd0;
        written <= 11'd0;
      end else if (u_real.g_ram[s].u_ram.write_enable) begin
        written_low <= written_low + 8'd1;
        written <= written + 11'(written != 11'd2047);
      end
    end

    always_comb begin
      if (started) begin
        assert (u_real.g_ram[s].u_ram.write_enable == write_sum);
        if (written != 11'd2047) begin
          assert (written[7:0] == written_low);
        end
        if (write_sum) begin
          assert (u_real.sum_beam == written_low);
        end
        if (write_tap) begin
          assert (u_real.tap_beam == written_low + 8'(write_sum));
        end
        if (write_product) begin
          assert (u_real.product_beam == written_low + 8'(write_sum) + 8'(write_tap));
        end
        if (write_in) begin
          assert (u_real.beam == written_low + 8'(write_sum) + 8'(write_tap) + 8'(write_product));
        end
        if (row_open && writes_row) begin
          assert (total_low == u_real.beam + 8'd1);
          assert (total >= 12'(u_real.beam) + 12'd1);
        end else begin
          assert (total_low == 8'd0);
        end
        if (row_open && reads_row) begin
          assert (total >= 12'd256 + (writes_row ? 12'(u_real.beam) + 12'd1 : 12'd256));
        end
        if (g_slot[s].dirty) begin
          assert (written <= 11'(watch));
        end
      end
    end
  end
`endif

endmodule
