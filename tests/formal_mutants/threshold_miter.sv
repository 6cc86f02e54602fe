// The threshold unit against its copy with the changed prefill of phase1_line
module threshold_miter #(
  parameter int PHASE_BITS = 14
) (
  input logic        clk,
  input logic        reset,
  input logic        lane0_valid,
  input logic [11:0] lane0_amp,
  input logic [13:0] lane0_phase,
  input logic        lane0_row_last,
  input logic        lane0_ping_start,
  input logic        lane0_ping_take,
  input logic        lane0_ping_end,
  input logic [11:0] lane1_amp,
  input logic [13:0] lane1_phase,
  input logic [11:0] staged_threshold
);

  // Outputs of the real unit (0) and the mutant (1)
  logic                  thr_valid     [2];
  logic [7:0]            thr_index     [2];
  logic [11:0]           thr_amp0      [2];
  logic [PHASE_BITS-1:0] thr_phase0    [2];
  logic                  thr_flag0     [2];
  logic [11:0]           thr_amp1      [2];
  logic [PHASE_BITS-1:0] thr_phase1    [2];
  logic                  thr_flag1     [2];
  logic                  thr_row_last  [2];
  logic                  thr_ping_start[2];
  logic                  thr_ping_take [2];
  logic                  thr_ping_end  [2];

  // The lanes run in lockstep, so lane 1's valid is lane 0's
  wcp_threshold #(
    .CORDIC_ITERATIONS (PHASE_BITS)
  ) u_real (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .lane0_valid (lane0_valid), .lane0_amp (lane0_amp), .lane0_phase (lane0_phase),
    .lane0_row_last (lane0_row_last), .lane0_ping_start (lane0_ping_start),
    .lane0_ping_take (lane0_ping_take), .lane0_ping_end (lane0_ping_end),
    .lane1_valid (lane0_valid), .lane1_amp (lane1_amp), .lane1_phase (lane1_phase),
    .staged_threshold (staged_threshold),
    .thr_valid (thr_valid[0]), .thr_index (thr_index[0]),
    .thr_amp0 (thr_amp0[0]), .thr_phase0 (thr_phase0[0]), .thr_flag0 (thr_flag0[0]),
    .thr_amp1 (thr_amp1[0]), .thr_phase1 (thr_phase1[0]), .thr_flag1 (thr_flag1[0]),
    .thr_row_last (thr_row_last[0]), .thr_ping_start (thr_ping_start[0]),
    .thr_ping_take (thr_ping_take[0]), .thr_ping_end (thr_ping_end[0])
  );

  wcp_threshold_mutant #(
    .CORDIC_ITERATIONS (PHASE_BITS)
  ) u_mutant (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .lane0_valid (lane0_valid), .lane0_amp (lane0_amp), .lane0_phase (lane0_phase),
    .lane0_row_last (lane0_row_last), .lane0_ping_start (lane0_ping_start),
    .lane0_ping_take (lane0_ping_take), .lane0_ping_end (lane0_ping_end),
    .lane1_valid (lane0_valid), .lane1_amp (lane1_amp), .lane1_phase (lane1_phase),
    .staged_threshold (staged_threshold),
    .thr_valid (thr_valid[1]), .thr_index (thr_index[1]),
    .thr_amp0 (thr_amp0[1]), .thr_phase0 (thr_phase0[1]), .thr_flag0 (thr_flag0[1]),
    .thr_amp1 (thr_amp1[1]), .thr_phase1 (thr_phase1[1]), .thr_flag1 (thr_flag1[1]),
    .thr_row_last (thr_row_last[1]), .thr_ping_start (thr_ping_start[1]),
    .thr_ping_take (thr_ping_take[1]), .thr_ping_end (thr_ping_end[1])
  );

  // Input contract
  // Reset in the first cycle. Both copies start in any state, each its own.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Decimated rows: the valid pairs after a reset come in rows of 256, the
  // last one marked, and the next valid pair is at least 8 cycles after a
  // row's last. Ping tokens never share a cycle with a valid pair, except a
  // ping end on a row's last pair, and a ping start is followed by 8 quiet
  // cycles. A ping end is never followed by another within 8 cycles.
  logic [7:0] pairs;
  logic [3:0] row_quiet;
  logic [3:0] start_quiet;
  logic [3:0] end_quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs <= 8'd0;
      row_quiet <= 4'd0;
      start_quiet <= 4'd0;
      end_quiet <= 4'd0;
    end else begin
      if (lane0_valid) begin
        pairs <= pairs + 8'd1;
      end
      row_quiet <= lane0_valid && lane0_row_last ? 4'd8 : row_quiet - (row_quiet != 4'd0);
      start_quiet <= lane0_ping_start ? 4'd8 : start_quiet - (start_quiet != 4'd0);
      end_quiet <= lane0_ping_end ? 4'd8 : end_quiet - (end_quiet != 4'd0);
    end
  end

  always_comb begin
    if (reset) begin
      assume (!lane0_valid);
    end
`ifdef SHORT_ROWS
    if (lane0_valid && lane0_row_last) begin
      assume (pairs == 8'd1);
    end
`else
    if (lane0_valid) begin
      assume (lane0_row_last == (pairs == 8'd255));
    end
`endif
    if (row_quiet != 4'd0 || start_quiet != 4'd0) begin
      assume (!lane0_valid);
    end
    if (lane0_ping_start) begin
      assume (!lane0_valid && !lane0_ping_end);
    end
    if (start_quiet != 4'd0 || end_quiet != 4'd0) begin
      assume (!lane0_ping_start && !lane0_ping_end);
    end
    if (lane0_ping_end && lane0_valid) begin
      assume (lane0_row_last);
    end
  end

  // Ports
  // Every output from the first edge after reset; the sample fields only
  // with thr_valid, the only cycles in which the tiles and the bank control
  // take them.
  always_comb begin
    if (started) begin
      assert (thr_valid[0] == thr_valid[1]);
      assert (thr_row_last[0] == thr_row_last[1]);
      assert (thr_ping_start[0] == thr_ping_start[1]);
      assert (thr_ping_take[0] == thr_ping_take[1]);
      assert (thr_ping_end[0] == thr_ping_end[1]);
      if (thr_valid[0]) begin
        assert (thr_index[0] == thr_index[1]);
        assert (thr_amp0[0] == thr_amp0[1]);
        assert (thr_phase0[0] == thr_phase0[1]);
        assert (thr_flag0[0] == thr_flag0[1]);
        assert (thr_amp1[0] == thr_amp1[1]);
        assert (thr_phase1[0] == thr_phase1[1]);
        assert (thr_flag1[0] == thr_flag1[1]);
      end
`ifdef NEVER_VALID
      assert (!thr_valid[0]);
`endif
    end
  end

  // State by state
  // These make the port assertions inductive in a few steps. The mutant's
  // phase1_line may differ from the real one only in the stage that the
  // prefill's stage 2 has reached, 2 + fill, until the third shift moves it
  // out. A run that must fail leaves them out, so that it fails at the ports.
`ifndef PORTS_ONLY
  logic live;

  assign live = u_real.in_row || u_real.draining || u_real.center_valid;

  always_comb begin
    if (started) begin
      assert (u_real.in_valid == u_mutant.in_valid);
      assert (u_real.in_row_last == u_mutant.in_row_last);
      assert (u_real.in_ping_start == u_mutant.in_ping_start);
      assert (u_real.in_ping_take == u_mutant.in_ping_take);
      assert (u_real.in_ping_end == u_mutant.in_ping_end);
      assert (u_real.in_amp0 == u_mutant.in_amp0);
      assert (u_real.in_amp1 == u_mutant.in_amp1);
      assert (u_real.in_phase0 == u_mutant.in_phase0);
      assert (u_real.in_phase1 == u_mutant.in_phase1);
      assert (u_real.in_pair_sum == u_mutant.in_pair_sum);
      assert (u_real.threshold == u_mutant.threshold);
      assert (u_real.in_row == u_mutant.in_row);
      assert (u_real.fill == u_mutant.fill);
      assert (u_real.drain_left == u_mutant.drain_left);
      assert (u_real.pending_start == u_mutant.pending_start);
      assert (u_real.pending_take == u_mutant.pending_take);
      assert (u_real.pending_end == u_mutant.pending_end);
      assert (u_real.center_valid == u_mutant.center_valid);
      assert (u_real.center_row_last == u_mutant.center_row_last);
      assert (u_real.center_ping_start == u_mutant.center_ping_start);
      assert (u_real.center_ping_take == u_mutant.center_ping_take);
      assert (u_real.center_ping_end == u_mutant.center_ping_end);
      assert (u_real.next_index == u_mutant.next_index);

      // Contract counters against the unit's own state
      if (u_real.in_row && u_real.fill != 2'd3) begin
        assert (pairs == 8'(u_real.fill) + 8'd1 + 8'(u_real.in_valid));
      end
      if (!u_real.in_row) begin
        assert (pairs == 8'(u_real.in_valid));
      end
      if (u_real.drain_left != 3'd0) begin
        assert (row_quiet == 4'(u_real.drain_left) + 4'd3);
        assert (!u_real.in_row);
      end
      if (u_real.in_valid && u_real.in_row_last) begin
        assert (row_quiet == 4'd8);
      end
      if (u_real.in_ping_start) begin
        assert (start_quiet == 4'd8);
      end
      if (u_real.pending_start) begin
        assert (start_quiet >= 4'(u_real.drain_left) + 4'd3 && start_quiet != 4'd8);
      end
      if (u_real.in_ping_end) begin
        assert (end_quiet == 4'd8);
      end
      if (u_real.pending_end) begin
        assert (u_real.drain_left != 3'd0);
        assert (end_quiet >= 4'(u_real.drain_left) + 4'd3 && end_quiet != 4'd8);
      end
    end

    if (started && live) begin
      assert (u_real.window_sum == u_mutant.window_sum);
      for (int i = 5; i < 8; i++) begin
        assert (u_real.pair_sum_line[i] == u_mutant.pair_sum_line[i]);
      end
      for (int i = 0; i < 5; i++) begin
        assert (u_real.amp0_line[i] == u_mutant.amp0_line[i]);
        assert (u_real.amp1_line[i] == u_mutant.amp1_line[i]);
        assert (u_real.phase0_line[i] == u_mutant.phase0_line[i]);
        if (!(u_real.in_row && u_real.fill != 2'd3 && i == 2 + int'(u_real.fill))) begin
          assert (u_real.phase1_line[i] == u_mutant.phase1_line[i]);
        end
      end
    end
  end
`endif

endmodule
