// Range decimator, 16 taps, by 8.
// Every row feeds two windows: the one starting in this block of eight rows
// (tap row & 7) and the one started in the block before (tap 8 + (row & 7)).
// Their partial sums live in two slots per beam, one per SRAM beside half of
// the centre-row phase, read on port A and written back on port B three
// cycles later. The row counters run one stage ahead so the read data meets
// the products.
module wcp_decimator #(
  parameter int PHASE_WIDTH = 12,
  parameter bit OWN_CONTROL = 1'b1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [95:0]            shared_state,
  output logic [95:0]            control_state,
  input  logic [4:0]             early_control,
  input  logic [4:0]             in_control,
  input  logic                   phase_wanted,
  input  logic [16:0]            magnitude,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [23:0]            row_taps,
  output logic                   out_valid,
  output logic signed [24:0]     out_sum,
  output logic [13:0]            out_phase,
  output logic                   out_row_last,
  output logic                   out_ping_start,
  output logic                   out_ping_take,
  output logic                   out_ping_end
);

  // Control bits: 0 valid, 1 row start, 2 ping start, 3 ping take, 4 ping end
  logic [3:0]  next_row;

  logic [7:0]  beam;
  logic [3:0]  row;
  logic        old_window;
  logic [11:0] coef [0:1];

  logic        new_slot;
  logic        fresh;
  logic        emit;
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic [1:0]  zero_slot;

  assign next_row = early_control[2] ? 4'd0 : row + 4'd1;

  // Slot operations of the beat
  assign new_slot = row[3];
  assign fresh    = row[2:0] == 3'd0;
  assign emit     = old_window & row[2:0] == 3'd7;

  for (genvar s = 0; s < 2; s++) begin : g_slot_op
    assign read_slot[s]  = in_control[0] & (new_slot == s ? !fresh : old_window);
    assign write_slot[s] = new_slot == s ? 1'b1 : old_window & !emit;
    assign zero_slot[s]  = new_slot == s & fresh;
  end

  // Products, split on the coefficient's upper and lower six bits
  function automatic logic [16:0] low_product(input logic [16:0] value,
                                              input logic [5:0]  factor);
    logic [22:0] full;
    full = value * factor;
    return full[22:6];
  endfunction

  logic [4:0]                   product_control;
  logic                         product_wanted;
  logic [7:0]                   product_beam;
  logic [1:0]                   product_write;
  logic [1:0]                   product_zero;
  logic                         product_fresh;
  logic                         product_emit;
  logic                         product_new_slot;
  logic [PHASE_WIDTH-1:0]       product_phase;
  logic signed [22:0]           product_high [0:1];
  logic [16:0]                  product_low  [0:1];
  logic                         product_phase_clk;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      product_high[s] <= $signed({1'b0, magnitude}) * $signed(coef[s][11:6]);
      product_low[s]  <= low_product(magnitude, coef[s][5:0]);
    end
  end

  wcp_clock_gate u_product_phase_gate (
    .clk         (clk),
    .enable      (phase_wanted),
    .test_enable (scan_en),
    .gated_clk   (product_phase_clk)
  );

  always_ff @(posedge product_phase_clk) begin
    product_phase <= phase;
  end

  // (m * h) >>> 8, the low product only adds its bits above the sixth
  logic [4:0]                   tap_control;
  logic                         tap_wanted;
  logic [7:0]                   tap_beam;
  logic [1:0]                   tap_write;
  logic [1:0]                   tap_zero;
  logic                         tap_fresh;
  logic                         tap_emit;
  logic                         tap_new_slot;
  logic [PHASE_WIDTH-1:0]       tap_phase;
  logic signed [20:0]           tap [0:1];
  logic                         tap_phase_clk;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      tap[s] <= 21'((24'(product_high[s]) + 24'($signed({1'b0, product_low[s]}))) >>> 2);
    end
  end

  wcp_clock_gate u_tap_phase_gate (
    .clk         (clk),
    .enable      (product_wanted),
    .test_enable (scan_en),
    .gated_clk   (tap_phase_clk)
  );

  always_ff @(posedge tap_phase_clk) begin
    tap_phase <= product_phase;
  end

  // Accumulate into the slots read two cycles before
  logic [31:0]        read_word [0:1];
  logic [13:0]        stored_phase;

  logic [4:0]         sum_control;
  logic [7:0]         sum_beam;
  logic [1:0]         sum_write;
  logic               sum_emit;
  logic               sum_new_slot;
  logic signed [24:0] sum [0:1];
  logic [13:0]        sum_phase;

  assign stored_phase = {read_word[1][6:0], read_word[0][6:0]};

  always_ff @(posedge clk) begin
    sum_phase <= tap_fresh ? 14'(tap_phase) : stored_phase;
    for (int s = 0; s < 2; s++) begin
      sum[s] <= (tap_zero[s] ? 25'sd0 : $signed(read_word[s][31:7])) + 25'(tap[s]);
    end
  end

  // Control registers, or the other lane's as wires
  if (OWN_CONTROL) begin : g_control

    // Beam and row position, one stage ahead of the data
    always_ff @(posedge clk) begin
      if (reset) begin
        beam       <= 8'd0;
        row        <= 4'd0;
        old_window <= 1'b0;
      end else if (early_control[0]) begin
        if (early_control[1]) begin
          beam       <= 8'd0;
          row        <= next_row;
          old_window <= ~early_control[2] & (old_window | row == 4'd7);
        end else begin
          beam <= beam + 8'd1;
        end
      end
    end

    // Taps of the row: slot 0 takes h[row & 15], slot 1 h[(row & 15) ^ 8].
    // The ingress holds them from just after the row's first beat until the
    // next row starts there, which spans this row start.
    logic coef_clk;

    wcp_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (early_control[0] & early_control[1]),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef[0] <= row_taps[11:0];
      coef[1] <= row_taps[23:12];
    end

    // Slot operations along the pipeline
    always_ff @(posedge clk) begin
      if (reset) begin
        product_control <= 5'd0;
        product_wanted  <= 1'b0;
      end else begin
        product_control <= in_control;
        product_wanted  <= phase_wanted;
      end
      product_beam     <= beam;
      product_write    <= write_slot;
      product_zero     <= zero_slot;
      product_fresh    <= fresh;
      product_emit     <= emit;
      product_new_slot <= new_slot;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tap_control <= 5'd0;
        tap_wanted  <= 1'b0;
      end else begin
        tap_control <= product_control;
        tap_wanted  <= product_wanted;
      end
      tap_beam     <= product_beam;
      tap_write    <= product_write;
      tap_zero     <= product_zero;
      tap_fresh    <= product_fresh;
      tap_emit     <= product_emit;
      tap_new_slot <= product_new_slot;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sum_control <= 5'd0;
      end else begin
        sum_control <= tap_control;
      end
      sum_beam     <= tap_beam;
      sum_write    <= tap_write;
      sum_emit     <= tap_emit;
      sum_new_slot <= tap_new_slot;
    end

  end else begin : g_shared_control
    assign {beam, row, old_window, coef[1], coef[0],
            product_control, product_wanted, product_beam, product_write,
            product_zero, product_fresh, product_emit, product_new_slot,
            tap_control, tap_wanted, tap_beam, tap_write,
            tap_zero, tap_fresh, tap_emit, tap_new_slot,
            sum_control, sum_beam, sum_write, sum_emit, sum_new_slot} = shared_state;
  end

  assign control_state = {beam, row, old_window, coef[1], coef[0],
                          product_control, product_wanted, product_beam, product_write,
                          product_zero, product_fresh, product_emit, product_new_slot,
                          tap_control, tap_wanted, tap_beam, tap_write,
                          tap_zero, tap_fresh, tap_emit, tap_new_slot,
                          sum_control, sum_beam, sum_write, sum_emit, sum_new_slot};

  // Slot SRAMs
  for (genvar s = 0; s < 2; s++) begin : g_ram
    wcp_sram_dec u_ram (
      .clk           (clk),
      .read_enable   (read_slot[s]),
      .read_address  (beam),
      .read_data     (read_word[s]),
      .write_enable  (sum_control[0] & sum_write[s]),
      .write_address (sum_beam),
      .write_data    ({sum[s], sum_phase[7*s +: 7]})
    );
  end

  // Completed window: the older slot, at rows 8d + 15
  assign out_valid      = sum_control[0] & sum_emit;
  assign out_sum        = sum_new_slot ? sum[0] : sum[1];
  assign out_phase      = sum_phase;
  assign out_row_last   = out_valid & sum_beam == 8'd255;
  assign out_ping_start = sum_control[2];
  assign out_ping_take  = sum_control[3];
  assign out_ping_end   = sum_control[4];

  // Checks start after the first reset, since the start state is arbitrary
  // and a lone flag could start set.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 8'hA5;
    end
  end

  // The phase registers load only for wanted beats, so every phase taken
  // here must come from one, and every wanted beat must be taken.
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == 8'hA5) begin
      assert (!(tap_control[0] && tap_fresh) || tap_wanted);
      assert (!tap_wanted || (tap_control[0] && tap_fresh));
    end
  end

endmodule
