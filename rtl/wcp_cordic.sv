// Vectoring CORDIC, one iteration per stage.
// The input is first folded into the right half plane and scaled by four for
// two guard bits. Each stage then turns the vector toward the x axis by
// +-atan(2^-i) and keeps the angle in z, a full turn being 2^20. The rounding
// constant of the phase is added to z at the start, so the phase is simply
// the top bits of the last z. The decimator keeps the phase of one row in
// eight only, so each z register loads just for the beats it will use.
module wcp_cordic #(
  parameter int ITERATIONS = 12
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [4:0]            in_control,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  output logic [4:0]            early_control,
  output logic [4:0]            out_control,
  output logic                  out_phase_wanted,
  output logic [16:0]           magnitude,
  output logic [ITERATIONS-1:0] phase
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

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_row <= 3'd0;
    end else if (in_control[0] && in_control[1]) begin
      phase_row <= next_phase_row;
    end
  end

  // Fold into the right half plane
  always_ff @(posedge clk) begin
    if (reset) begin
      control[0] <= 5'd0;
      wanted[0]  <= 1'b0;
    end else begin
      control[0] <= in_control;
      wanted[0]  <= in_wanted;
    end
    if (in_i[15]) begin
      x[0] <= -(20'(signed'(in_i)) <<< 2);
      y[0] <= -(20'(signed'(in_q)) <<< 2);
    end else begin
      x[0] <= 20'(signed'(in_i)) <<< 2;
      y[0] <= 20'(signed'(in_q)) <<< 2;
    end
  end

  assign next_z[0] = in_i[15] ? 20'h80000 + ROUNDING : ROUNDING;
  assign load_z[0] = in_wanted;

  // Iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        control[i+1] <= 5'd0;
        wanted[i+1]  <= 1'b0;
      end else begin
        control[i+1] <= control[i];
        wanted[i+1]  <= wanted[i];
      end
      if (!y[i][19]) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
      end
    end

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
