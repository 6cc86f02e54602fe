// Vectoring CORDIC, one iteration per stage.
// The input is first folded into the right half plane and scaled by four for
// two guard bits. Each stage then turns the vector toward the x axis by
// +-atan(2^-i) and keeps the angle in z, a full turn being 2^20. The rounding
// constant of the phase is added to z at the start, so the phase is simply
// the top bits of the last z. The decimator keeps the phase of one row in
// eight only, so each z register loads just for the beats it will use. x and
// y are computed 20 bits wide but stored only as wide as they can get.
module wcp_cordic #(
  parameter int ITERATIONS  = 12,
  parameter bit OWN_CONTROL = 1'b1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [4:0]              in_control,
  input  logic [6*ITERATIONS+8:0] shared_state,
  output logic [6*ITERATIONS+8:0] control_state,
  input  logic [15:0]             in_i,
  input  logic [15:0]             in_q,
  output logic [4:0]              early_control,
  output logic [4:0]              out_control,
  output logic                    out_phase_wanted,
  output logic [16:0]             magnitude,
  output logic [ITERATIONS-1:0]   phase
);

  localparam logic [19:0] ROUNDING = 20'd1 << (19 - ITERATIONS);

  function automatic logic [19:0] angle(input int i);
    case (i)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // Stored width of y after stage i, signed. A run of this arithmetic over
  // all 2^32 inputs gave y after stage 0 in [-131072, 131068] down to
  // [-43, 41] after stage 13, so the bits above these are copies of the
  // sign. x is never negative and stays under 2^19.
  function automatic int y_width(input int i);
    case (i)
      1:       return 18;
      2:       return 18;
      3:       return 17;
      4:       return 16;
      5:       return 16;
      6:       return 15;
      7:       return 14;
      8:       return 13;
      9:       return 12;
      10:      return 11;
      11:      return 10;
      12:      return 9;
      13:      return 8;
      default: return 7;
    endcase
  endfunction

  logic [4:0]         control [0:ITERATIONS];
  logic               wanted  [0:ITERATIONS];
  logic signed [19:0] x       [0:ITERATIONS];
  logic signed [19:0] y       [0:ITERATIONS];
  logic [19:0]        z       [0:ITERATIONS];
  logic [19:0]        next_z  [0:ITERATIONS];
  logic               load_z  [0:ITERATIONS];

  // Phase wanted
  // This row count must follow the decimator's own, which restarts at a ping
  // start, so that z loads in exactly the rows whose phase it takes (row 0, 8,
  // 16 and so on of the ping).
  logic [2:0] phase_row;
  logic [2:0] next_phase_row;
  logic       in_wanted;

  assign next_phase_row = in_control[2] ? 3'd0 : phase_row + 3'd1;
  assign in_wanted      = in_control[0] & (in_control[1] ? next_phase_row == 3'd0 : phase_row == 3'd0);

  // Control registers, or the other lane's as wires
  if (OWN_CONTROL) begin : g_control
    always_ff @(posedge clk) begin
      if (reset) begin
        phase_row <= 3'd0;
      end else if (in_control[0] && in_control[1]) begin
        phase_row <= next_phase_row;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        control[0] <= 5'd0;
        wanted[0]  <= 1'b0;
      end else begin
        control[0] <= in_control;
        wanted[0]  <= in_wanted;
      end
    end

    for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
      always_ff @(posedge clk) begin
        if (reset) begin
          control[i+1] <= 5'd0;
          wanted[i+1]  <= 1'b0;
        end else begin
          control[i+1] <= control[i];
          wanted[i+1]  <= wanted[i];
        end
      end
    end
  end else begin : g_shared_control
    assign phase_row = shared_state[2:0];
    for (genvar i = 0; i <= ITERATIONS; i++) begin : g_stage
      assign wanted[i]  = shared_state[6*i+3];
      assign control[i] = shared_state[6*i+8 -: 5];
    end
  end

  // Control state: the phase row, then wanted and control of each stage
  assign control_state[2:0] = phase_row;

  for (genvar i = 0; i <= ITERATIONS; i++) begin : g_state
    assign control_state[6*i+3]      = wanted[i];
    assign control_state[6*i+8 -: 5] = control[i];
  end

  // Fold into the right half plane
  // The folded input is stored without the two guard bits, as |I| (up to
  // 32768) and -Q or Q.
  logic [15:0]        folded_i;
  logic signed [16:0] folded_q;

  always_ff @(posedge clk) begin
    if (in_i[15]) begin
      folded_i <= 16'(-in_i);
      folded_q <= -17'(signed'(in_q));
    end else begin
      folded_i <= in_i;
      folded_q <= 17'(signed'(in_q));
    end
  end

  assign x[0] = {2'b00, folded_i, 2'b00};
  assign y[0] = {folded_q[16], folded_q, 2'b00};

  assign next_z[0] = in_i[15] ? 20'h80000 + ROUNDING : ROUNDING;
  assign load_z[0] = in_wanted;

  // Iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    localparam int Y_WIDTH = y_width(i + 1);

    logic signed [19:0]        next_x;
    logic signed [19:0]        next_y;
    logic [18:0]               x_stage;
    logic signed [Y_WIDTH-1:0] y_stage;

    always_comb begin
      if (!y[i][19]) begin
        next_x = x[i] + (y[i] >>> i);
        next_y = y[i] - (x[i] >>> i);
      end else begin
        next_x = x[i] - (y[i] >>> i);
        next_y = y[i] + (x[i] >>> i);
      end
    end

    always_ff @(posedge clk) begin
      x_stage <= next_x[18:0];
      y_stage <= next_y[Y_WIDTH-1:0];
    end

    assign x[i+1]      = {1'b0, x_stage};
    assign y[i+1]      = 20'(y_stage);
    assign next_z[i+1] = !y[i][19] ? z[i] + angle(i) : z[i] - angle(i);
    assign load_z[i+1] = wanted[i];
  end

  // Angle registers, each stage behind its own gate
  for (genvar i = 0; i <= ITERATIONS; i++) begin : g_angle
    logic        z_clk;
    logic [19:0] z_stage;

    wcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_z[i]),
      .test_enable (scan_en),
      .gated_clk   (z_clk)
    );

    always_ff @(posedge z_clk) begin
      z_stage <= next_z[i];
    end

    assign z[i] = z_stage;
  end

  assign early_control    = control[ITERATIONS-1];
  assign out_control      = control[ITERATIONS];
  assign out_phase_wanted = wanted[ITERATIONS];
  assign magnitude        = x[ITERATIONS][18:2];
  assign phase            = z[ITERATIONS][19:20-ITERATIONS];

endmodule
