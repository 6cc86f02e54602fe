// Both lanes against a copy whose lane 0 CORDIC has the changed wanted reset
module lanes_miter #(
  parameter int ITERATIONS = 14
) (
  input logic        clk,
  input logic        reset,
  input logic        beat_valid,
  input logic        beat_row_start,
  input logic        beat_ping_start,
  input logic        beat_ping_take,
  input logic        beat_ping_end,
  input logic [63:0] beat_data,
  input logic [15:0] gain,
  input logic [23:0] row_taps
);

  localparam int CORDIC_STATE_BITS = 6 * ITERATIONS + 9;

  // Lane outputs, indexed by copy (0 real, 1 mutant) and lane
  logic        lane_valid      [2][2];
  logic [11:0] lane_amp        [2][2];
  logic [13:0] lane_phase      [2][2];
  logic        lane_row_last   [2][2];
  logic        lane_ping_start [2][2];
  logic        lane_ping_take  [2][2];
  logic        lane_ping_end   [2][2];

  logic [14:0]                  gain_state      [2];
  logic [CORDIC_STATE_BITS-1:0] cordic_state    [2];
  logic [95:0]                  decimator_state [2];

  // Real copy, connected as in the top level
  wcp_lane #(
    .CORDIC_ITERATIONS (ITERATIONS),
    .OWN_CONTROL       (1'b1)
  ) u_real_lane0 (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .shared_gain_state ('0), .shared_cordic_state ('0), .shared_decimator_state ('0),
    .gain_state (gain_state[0]), .cordic_state (cordic_state[0]), .decimator_state (decimator_state[0]),
    .beat_valid (beat_valid), .beat_row_start (beat_row_start), .beat_ping_start (beat_ping_start),
    .beat_ping_take (beat_ping_take), .beat_ping_end (beat_ping_end),
    .beat_i (beat_data[15:0]), .beat_q (beat_data[31:16]), .gain (gain), .row_taps (row_taps),
    .lane_valid (lane_valid[0][0]), .lane_amp (lane_amp[0][0]), .lane_phase (lane_phase[0][0]),
    .lane_row_last (lane_row_last[0][0]), .lane_ping_start (lane_ping_start[0][0]),
    .lane_ping_take (lane_ping_take[0][0]), .lane_ping_end (lane_ping_end[0][0])
  );

  wcp_lane #(
    .CORDIC_ITERATIONS (ITERATIONS),
    .OWN_CONTROL       (1'b0)
  ) u_real_lane1 (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .shared_gain_state (gain_state[0]), .shared_cordic_state (cordic_state[0]),
    .shared_decimator_state (decimator_state[0]),
    .gain_state (), .cordic_state (), .decimator_state (),
    .beat_valid (beat_valid), .beat_row_start (beat_row_start), .beat_ping_start (beat_ping_start),
    .beat_ping_take (beat_ping_take), .beat_ping_end (beat_ping_end),
    .beat_i (beat_data[47:32]), .beat_q (beat_data[63:48]), .gain (gain), .row_taps (row_taps),
    .lane_valid (lane_valid[0][1]), .lane_amp (lane_amp[0][1]), .lane_phase (lane_phase[0][1]),
    .lane_row_last (lane_row_last[0][1]), .lane_ping_start (lane_ping_start[0][1]),
    .lane_ping_take (lane_ping_take[0][1]), .lane_ping_end (lane_ping_end[0][1])
  );

  // Mutant copy. Lane 1 is the real module, fed by the mutant lane 0.
  wcp_lane_mutant #(
    .CORDIC_ITERATIONS (ITERATIONS),
    .OWN_CONTROL       (1'b1)
  ) u_mutant_lane0 (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .shared_gain_state ('0), .shared_cordic_state ('0), .shared_decimator_state ('0),
    .gain_state (gain_state[1]), .cordic_state (cordic_state[1]), .decimator_state (decimator_state[1]),
    .beat_valid (beat_valid), .beat_row_start (beat_row_start), .beat_ping_start (beat_ping_start),
    .beat_ping_take (beat_ping_take), .beat_ping_end (beat_ping_end),
    .beat_i (beat_data[15:0]), .beat_q (beat_data[31:16]), .gain (gain), .row_taps (row_taps),
    .lane_valid (lane_valid[1][0]), .lane_amp (lane_amp[1][0]), .lane_phase (lane_phase[1][0]),
    .lane_row_last (lane_row_last[1][0]), .lane_ping_start (lane_ping_start[1][0]),
    .lane_ping_take (lane_ping_take[1][0]), .lane_ping_end (lane_ping_end[1][0])
  );

  wcp_lane #(
    .CORDIC_ITERATIONS (ITERATIONS),
    .OWN_CONTROL       (1'b0)
  ) u_mutant_lane1 (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .shared_gain_state (gain_state[1]), .shared_cordic_state (cordic_state[1]),
    .shared_decimator_state (decimator_state[1]),
    .gain_state (), .cordic_state (), .decimator_state (),
    .beat_valid (beat_valid), .beat_row_start (beat_row_start), .beat_ping_start (beat_ping_start),
    .beat_ping_take (beat_ping_take), .beat_ping_end (beat_ping_end),
    .beat_i (beat_data[47:32]), .beat_q (beat_data[63:48]), .gain (gain), .row_taps (row_taps),
    .lane_valid (lane_valid[1][1]), .lane_amp (lane_amp[1][1]), .lane_phase (lane_phase[1][1]),
    .lane_row_last (lane_row_last[1][1]), .lane_ping_start (lane_ping_start[1][1]),
    .lane_ping_take (lane_ping_take[1][1]), .lane_ping_end (lane_ping_end[1][1])
  );

  // Reset in the first cycle. The beat stream is otherwise free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Both copies start in the same state. Merging pairs up the registers
  // that are loaded from the same inputs, and these are the rest.
  // The false property's run leaves them out. They only tie mutant
  // registers to their real twins, so they rule out no start of the real
  // copy, which is all that property reads. Kept, they put both copies'
  // datapaths into every frame of that run (about 3600 registers, not 66),
  // and its time swung from 16 s to 574 s with the mutant copy.
`ifndef NEVER_WRITTEN
  always_comb begin
    if (!started) begin
      assume (u_real_lane0.u_cordic.phase_row == u_mutant_lane0.u_cordic.phase_row);
      for (int i = 0; i <= ITERATIONS; i++) begin
        assume (u_real_lane0.u_cordic.control[i] == u_mutant_lane0.u_cordic.control[i]);
        assume (u_real_lane0.u_cordic.wanted[i] == u_mutant_lane0.u_cordic.wanted[i]);
        assume (u_real_lane0.u_cordic.z[i] == u_mutant_lane0.u_cordic.z[i]);
        assume (u_real_lane1.u_cordic.z[i] == u_mutant_lane1.u_cordic.z[i]);
      end
      assume (decimator_state[0] == decimator_state[1]);
      for (int lane = 0; lane < 2; lane++) begin
        assume (lane_amp[0][lane] == lane_amp[1][lane]);
        assume (lane_phase[0][lane] == lane_phase[1][lane]);
      end
      for (int s = 0; s < 2; s++) begin
        assume (u_real_lane0.u_dec.sum[s] == u_mutant_lane0.u_dec.sum[s]);
        assume (u_real_lane1.u_dec.sum[s] == u_mutant_lane1.u_dec.sum[s]);
      end
      assume (u_real_lane0.u_dec.product_phase == u_mutant_lane0.u_dec.product_phase);
      assume (u_real_lane1.u_dec.product_phase == u_mutant_lane1.u_dec.product_phase);
      assume (u_real_lane0.u_dec.tap_phase == u_mutant_lane0.u_dec.tap_phase);
      assume (u_real_lane1.u_dec.tap_phase == u_mutant_lane1.u_dec.tap_phase);
      assume (u_real_lane0.u_dec.sum_phase == u_mutant_lane0.u_dec.sum_phase);
      assume (u_real_lane1.u_dec.sum_phase == u_mutant_lane1.u_dec.sum_phase);
    end
  end
`endif

`ifdef NEVER_WRITTEN
  // False property, alone
  always_comb begin
    if (started) begin
      assert (!u_real_lane0.u_dec.g_ram[0].u_ram.write_enable);
    end
  end
`else
  // SRAM pins, every cycle. The proof script gives the copies' matching
  // macros one read word, which is sound while these hold: the first write
  // that differs fails here before any read can return it.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_comb begin
      if (started) begin
        assert (u_real_lane0.u_dec.g_ram[s].u_ram.read_enable == u_mutant_lane0.u_dec.g_ram[s].u_ram.read_enable);
        assert (u_real_lane0.u_dec.g_ram[s].u_ram.read_address == u_mutant_lane0.u_dec.g_ram[s].u_ram.read_address);
        assert (u_real_lane0.u_dec.g_ram[s].u_ram.write_enable == u_mutant_lane0.u_dec.g_ram[s].u_ram.write_enable);
        if (u_real_lane0.u_dec.g_ram[s].u_ram.write_enable) begin
          assert (u_real_lane0.u_dec.g_ram[s].u_ram.write_address == u_mutant_lane0.u_dec.g_ram[s].u_ram.write_address);
          assert (u_real_lane0.u_dec.g_ram[s].u_ram.write_data == u_mutant_lane0.u_dec.g_ram[s].u_ram.write_data);
        end

        assert (u_real_lane1.u_dec.g_ram[s].u_ram.read_enable == u_mutant_lane1.u_dec.g_ram[s].u_ram.read_enable);
        assert (u_real_lane1.u_dec.g_ram[s].u_ram.read_address == u_mutant_lane1.u_dec.g_ram[s].u_ram.read_address);
        assert (u_real_lane1.u_dec.g_ram[s].u_ram.write_enable == u_mutant_lane1.u_dec.g_ram[s].u_ram.write_enable);
        if (u_real_lane1.u_dec.g_ram[s].u_ram.write_enable) begin
          assert (u_real_lane1.u_dec.g_ram[s].u_ram.write_address == u_mutant_lane1.u_dec.g_ram[s].u_ram.write_address);
          assert (u_real_lane1.u_dec.g_ram[s].u_ram.write_data == u_mutant_lane1.u_dec.g_ram[s].u_ram.write_data);
        end
      end
    end
  end

  // Ports
  // Flags in every cycle, amplitude and phase with lane_valid. The threshold
  // unit loads them only with lane0_valid (its input gate).
  always_comb begin
    if (started) begin
      for (int lane = 0; lane < 2; lane++) begin
        assert (lane_valid[0][lane] == lane_valid[1][lane]);
        assert (lane_row_last[0][lane] == lane_row_last[1][lane]);
        assert (lane_ping_start[0][lane] == lane_ping_start[1][lane]);
        assert (lane_ping_take[0][lane] == lane_ping_take[1][lane]);
        assert (lane_ping_end[0][lane] == lane_ping_end[1][lane]);
        if (lane_valid[0][lane]) begin
          assert (lane_amp[0][lane] == lane_amp[1][lane]);
          assert (lane_phase[0][lane] == lane_phase[1][lane]);
        end
      end
    end
  end
`endif

  // State by state
  // These make the port assertions inductive. In the real copy each beat's
  // wanted flag is what the decimator's row count will say of it: row_after
  // runs that count forward over the beats still in the CORDIC. The mutant's
  // wanted chain may hold extra bits, but every bit of the real one, so each
  // angle or phase register that a real wanted beat holds is equal in both.
  // A run that must fail leaves them out, so that it fails at the ports.
`ifndef PORTS_ONLY
  logic [2:0] row_after [0:ITERATIONS];

  always_comb begin
    row_after[ITERATIONS] = u_real_lane0.u_dec.row[2:0];
    for (int i = ITERATIONS - 1; i >= 0; i--) begin
      row_after[i] = row_after[i+1];
      if (u_real_lane0.u_cordic.control[i][0] && u_real_lane0.u_cordic.control[i][1]) begin
        row_after[i] = u_real_lane0.u_cordic.control[i][2] ? 3'd0 : row_after[i+1] + 3'd1;
      end
    end
  end

  // Registers that hold their own count, which merging cannot pair up, and
  // what they drive
  always_comb begin
    if (started) begin
      assert (u_real_lane0.u_cordic.phase_row == u_mutant_lane0.u_cordic.phase_row);
      assert (u_real_lane0.u_cordic.wanted[0] == u_mutant_lane0.u_cordic.wanted[0]);
      for (int i = 0; i <= ITERATIONS; i++) begin
        assert (u_real_lane0.u_cordic.control[i] == u_mutant_lane0.u_cordic.control[i]);
      end
      assert (u_real_lane0.u_dec.beam == u_mutant_lane0.u_dec.beam);
      assert (u_real_lane0.u_dec.row == u_mutant_lane0.u_dec.row);
      assert (u_real_lane0.u_dec.old_window == u_mutant_lane0.u_dec.old_window);
      assert (u_real_lane0.u_dec.product_control == u_mutant_lane0.u_dec.product_control);
      assert (u_real_lane0.u_dec.product_beam == u_mutant_lane0.u_dec.product_beam);
      assert (u_real_lane0.u_dec.product_write == u_mutant_lane0.u_dec.product_write);
      assert (u_real_lane0.u_dec.product_zero == u_mutant_lane0.u_dec.product_zero);
      assert (u_real_lane0.u_dec.product_fresh == u_mutant_lane0.u_dec.product_fresh);
      assert (u_real_lane0.u_dec.product_emit == u_mutant_lane0.u_dec.product_emit);
      assert (u_real_lane0.u_dec.product_new_slot == u_mutant_lane0.u_dec.product_new_slot);
      assert (u_real_lane0.u_dec.tap_control == u_mutant_lane0.u_dec.tap_control);
      assert (u_real_lane0.u_dec.tap_beam == u_mutant_lane0.u_dec.tap_beam);
      assert (u_real_lane0.u_dec.tap_write == u_mutant_lane0.u_dec.tap_write);
      assert (u_real_lane0.u_dec.tap_zero == u_mutant_lane0.u_dec.tap_zero);
      assert (u_real_lane0.u_dec.tap_fresh == u_mutant_lane0.u_dec.tap_fresh);
      assert (u_real_lane0.u_dec.tap_emit == u_mutant_lane0.u_dec.tap_emit);
      assert (u_real_lane0.u_dec.tap_new_slot == u_mutant_lane0.u_dec.tap_new_slot);
      assert (u_real_lane0.u_dec.sum_control == u_mutant_lane0.u_dec.sum_control);
      assert (u_real_lane0.u_dec.sum_beam == u_mutant_lane0.u_dec.sum_beam);
      assert (u_real_lane0.u_dec.sum_write == u_mutant_lane0.u_dec.sum_write);
      assert (u_real_lane0.u_dec.sum_emit == u_mutant_lane0.u_dec.sum_emit);
      assert (u_real_lane0.u_dec.sum_new_slot == u_mutant_lane0.u_dec.sum_new_slot);
      for (int s = 0; s < 2; s++) begin
        assert (u_real_lane0.u_dec.sum[s] == u_mutant_lane0.u_dec.sum[s]);
        assert (u_real_lane1.u_dec.sum[s] == u_mutant_lane1.u_dec.sum[s]);
      end
      for (int lane = 0; lane < 2; lane++) begin
        assert (lane_amp[0][lane] == lane_amp[1][lane]);
      end
    end
  end

  // Phase flags and the phase
  always_comb begin
    if (started) begin
      assert (u_real_lane0.u_cordic.phase_row == row_after[0]);
      for (int i = 0; i <= ITERATIONS; i++) begin
        assert (u_real_lane0.u_cordic.wanted[i] == (u_real_lane0.u_cordic.control[i][0] && row_after[i] == 3'd0));
        if (u_real_lane0.u_cordic.wanted[i]) begin
          assert (u_mutant_lane0.u_cordic.wanted[i]);
          assert (u_real_lane0.u_cordic.z[i] == u_mutant_lane0.u_cordic.z[i]);
          assert (u_real_lane1.u_cordic.z[i] == u_mutant_lane1.u_cordic.z[i]);
        end
      end

      assert (u_real_lane0.u_dec.product_wanted == (u_real_lane0.u_dec.product_control[0] && u_real_lane0.u_dec.product_fresh));
      assert (u_real_lane0.u_dec.tap_wanted == (u_real_lane0.u_dec.tap_control[0] && u_real_lane0.u_dec.tap_fresh));
      if (u_real_lane0.u_dec.product_wanted) begin
        assert (u_mutant_lane0.u_dec.product_wanted);
        assert (u_real_lane0.u_dec.product_phase == u_mutant_lane0.u_dec.product_phase);
        assert (u_real_lane1.u_dec.product_phase == u_mutant_lane1.u_dec.product_phase);
      end
      if (u_real_lane0.u_dec.tap_wanted) begin
        assert (u_mutant_lane0.u_dec.tap_wanted);
        assert (u_real_lane0.u_dec.tap_phase == u_mutant_lane0.u_dec.tap_phase);
        assert (u_real_lane1.u_dec.tap_phase == u_mutant_lane1.u_dec.tap_phase);
      end
      if (u_real_lane0.u_dec.sum_control[0]) begin
        assert (u_real_lane0.u_dec.sum_phase == u_mutant_lane0.u_dec.sum_phase);
        assert (u_real_lane1.u_dec.sum_phase == u_mutant_lane1.u_dec.sum_phase);
      end
    end
  end
`endif

endmodule
