// Across-track threshold. A pair (beam 2j, 2j+1) is flagged against the sum
// of the eight pairs j-3 to j+4, kept as a running sum over an 8-deep delay
// line that shifts only on valid pairs. The first pair of a row fills the
// whole line, and four drain steps after the last pair repeat pair 255, so
// the swath edges repeat the edge pair. Tokens that arrive during a drain
// wait for it, so every marker leaves in order with the samples.
module wcp_threshold #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lane0_valid,
  input  logic [11:0] lane0_amp,
  input  logic [13:0] lane0_phase,
  input  logic        lane0_row_last,
  input  logic        lane0_ping_start,
  input  logic        lane0_ping_take,
  input  logic        lane0_ping_end,
  input  logic        lane1_valid,
  input  logic [11:0] lane1_amp,
  input  logic [13:0] lane1_phase,

  input  logic [11:0] staged_threshold,

  output logic        thr_valid,
  output logic [7:0]  thr_index,
  output logic [11:0] thr_amp0,
  output logic [CORDIC_ITERATIONS-1:0] thr_phase0,
  output logic        thr_flag0,
  output logic [11:0] thr_amp1,
  output logic [CORDIC_ITERATIONS-1:0] thr_phase1,
  output logic        thr_flag1,
  output logic        thr_row_last,
  output logic        thr_ping_start,
  output logic        thr_ping_take,
  output logic        thr_ping_end
);

  localparam int PHASE_BITS = CORDIC_ITERATIONS;

  // Input register. The pair part loads on valid pairs only, so during a
  // drain it still holds pair 255 for the line to repeat.
  logic        in_valid;
  logic        in_row_last;
  logic        in_ping_start;
  logic        in_ping_take;
  logic        in_ping_end;
  logic        in_clk;
  logic [11:0] in_amp0;
  logic [11:0] in_amp1;
  logic [PHASE_BITS-1:0] in_phase0;
  logic [PHASE_BITS-1:0] in_phase1;
  logic [12:0] in_pair_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_row_last <= 1'b0;
      in_ping_start <= 1'b0;
      in_ping_take <= 1'b0;
      in_ping_end <= 1'b0;
    end else begin
      in_valid <= lane0_valid;
      in_row_last <= lane0_valid && lane0_row_last;
      in_ping_start <= lane0_ping_start;
      in_ping_take <= lane0_ping_start && lane0_ping_take;
      in_ping_end <= lane0_ping_end;
    end
  end

  wcp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lane0_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_amp0 <= lane0_amp;
    in_amp1 <= lane1_amp;
    in_phase0 <= lane0_phase[PHASE_BITS-1:0];
    in_phase1 <= lane1_phase[PHASE_BITS-1:0];
    in_pair_sum <= {1'b0, lane0_amp} + {1'b0, lane1_amp};
  end

  // Active offset, taken as the ping start enters. It joins the window sum
  // only at the first pair of a row, so a drain still running for the
  // previous ping keeps the old offset.
  logic [11:0] threshold;
  logic        threshold_load;
  logic        threshold_clk;

  assign threshold_load = reset || (lane0_ping_start && lane0_ping_take);

  wcp_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      threshold <= 12'd0;
    end else begin
      threshold <= staged_threshold;
    end
  end

  // Line control
  logic       in_row;
  logic [1:0] fill;
  logic [2:0] drain_left;
  logic       draining;
  logic       prefill;
  logic       shift;
  logic       step;
  logic       line_enable;

  assign draining = drain_left != 3'd0;
  assign prefill = in_valid && !in_row;
  assign shift = in_valid && in_row;
  assign step = shift || draining;
  assign line_enable = prefill || step || reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_row <= 1'b0;
      fill <= 2'd0;
      drain_left <= 3'd0;
    end else begin
      if (prefill) begin
        in_row <= 1'b1;
        fill <= 2'd0;
      end else if (shift) begin
        if (fill != 2'd3) begin
          fill <= fill + 2'd1;
        end
        if (in_row_last) begin
          in_row <= 1'b0;
          drain_left <= 3'd4;
        end
      end
      if (draining) begin
        drain_left <= drain_left - 3'd1;
      end
    end
  end

  // Delay line. The window sum carries 16 T, so that (S >> 4) + T is its
  // upper bits and the compare needs no adder.
  logic        line_clk;
  logic [11:0] amp0_line [0:4];
  logic [11:0] amp1_line [0:4];
  logic [PHASE_BITS-1:0] phase0_line [0:4];
  logic [PHASE_BITS-1:0] phase1_line [0:4];
  logic [12:0] pair_sum_line [5:7];
  logic [16:0] window_sum;
  logic [12:0] center_pair_sum;

  wcp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  assign center_pair_sum = {1'b0, amp0_line[4]} + {1'b0, amp1_line[4]};

  always_ff @(posedge line_clk) begin
    if (prefill) begin
      for (int i = 0; i < 5; i++) begin
        amp0_line[i] <= in_amp0;
        amp1_line[i] <= in_amp1;
        phase0_line[i] <= in_phase0;
        phase1_line[i] <= in_phase1;
      end
      for (int i = 5; i < 8; i++) begin
        pair_sum_line[i] <= in_pair_sum;
      end
      window_sum <= {1'b0, in_pair_sum, 3'b000} + {1'b0, threshold, 4'b0000};
    end else if (step) begin
      amp0_line[0] <= in_amp0;
      amp1_line[0] <= in_amp1;
      phase0_line[0] <= in_phase0;
      phase1_line[0] <= in_phase1;
      for (int i = 1; i < 5; i++) begin
        amp0_line[i] <= amp0_line[i-1];
        amp1_line[i] <= amp1_line[i-1];
        phase0_line[i] <= phase0_line[i-1];
        phase1_line[i] <= phase1_line[i-1];
      end
      pair_sum_line[5] <= center_pair_sum;
      pair_sum_line[6] <= pair_sum_line[5];
      pair_sum_line[7] <= pair_sum_line[6];
      window_sum <= window_sum + {4'b0000, in_pair_sum} - {4'b0000, pair_sum_line[7]};
    end
  end

  // Token ordering around the drain
  logic pending_start;
  logic pending_take;
  logic pending_end;
  logic last_drain;
  logic center_valid;
  logic center_row_last;
  logic center_ping_start;
  logic center_ping_take;
  logic center_ping_end;

  assign last_drain = drain_left == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_start <= 1'b0;
      pending_take <= 1'b0;
      pending_end <= 1'b0;
      center_valid <= 1'b0;
      center_row_last <= 1'b0;
      center_ping_start <= 1'b0;
      center_ping_take <= 1'b0;
      center_ping_end <= 1'b0;
    end else begin
      center_valid <= draining || (shift && fill == 2'd3);
      center_row_last <= last_drain;
      center_ping_start <= 1'b0;
      center_ping_take <= 1'b0;
      center_ping_end <= 1'b0;
      if (draining) begin
        if (in_ping_start) begin
          pending_start <= 1'b1;
          pending_take <= in_ping_take;
        end
        if (last_drain) begin
          center_ping_end <= pending_end || in_ping_end;
          pending_end <= 1'b0;
        end else if (in_ping_end) begin
          pending_end <= 1'b1;
        end
      end else if (shift && in_row_last) begin
        pending_end <= in_ping_end;
      end else if (pending_start) begin
        center_ping_start <= 1'b1;
        center_ping_take <= pending_take;
        pending_start <= 1'b0;
        pending_take <= 1'b0;
      end else begin
        center_ping_start <= in_ping_start;
        center_ping_take <= in_ping_take;
        center_ping_end <= in_ping_end;
      end
    end
  end

  // Compare and output
  logic [7:0] next_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      thr_valid <= 1'b0;
      thr_row_last <= 1'b0;
      thr_ping_start <= 1'b0;
      thr_ping_take <= 1'b0;
      thr_ping_end <= 1'b0;
      next_index <= 8'd0;
    end else begin
      thr_valid <= center_valid;
      thr_row_last <= center_row_last;
      thr_ping_start <= center_ping_start;
      thr_ping_take <= center_ping_take;
      thr_ping_end <= center_ping_end;
      if (center_valid) begin
        next_index <= center_row_last ? 8'd0 : next_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (center_valid) begin
      thr_index <= next_index;
      thr_amp0 <= amp0_line[4];
      thr_amp1 <= amp1_line[4];
      thr_phase0 <= phase0_line[4];
      thr_phase1 <= phase1_line[4];
      thr_flag0 <= {1'b0, amp0_line[4]} > window_sum[16:4];
      thr_flag1 <= {1'b0, amp1_line[4]} > window_sum[16:4];
    end
  end

  // Checks start after the first reset, since the start state is arbitrary
  // and a lone flag could start set.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 8'hA5;
    end
  end

  // Input rules this unit relies on
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == 8'hA5) begin
      assert (lane0_valid == lane1_valid);
      assert (!lane0_valid || ((lane0_phase | lane1_phase) >> PHASE_BITS) == 14'd0);
      assert (!(in_valid && draining));
      assert (!(in_ping_start && (in_valid || in_ping_end)));
      assert (!(in_ping_end && in_valid && !in_row_last));
      assert (!(pending_start && (in_ping_start || in_ping_end || in_valid)));
      assert (!(pending_end && in_ping_end));
    end
  end

endmodule
