// Release 2.0's CORDIC beside release 1.1's, on the same beats
module cordic_pair #(
  parameter int ITERATIONS = 14
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [4:0]            in_control,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  output logic [4:0]            new_early_control,
  output logic [4:0]            new_out_control,
  output logic                  new_phase_wanted,
  output logic [16:0]           new_magnitude,
  output logic [ITERATIONS-1:0] new_phase,
  output logic [4:0]            old_early_control,
  output logic [4:0]            old_out_control,
  output logic [16:0]           old_magnitude,
  output logic [ITERATIONS-1:0] old_phase
);

  wcp_cordic #(
    .ITERATIONS (ITERATIONS)
  ) u_new (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .in_control       (in_control),
    .in_i             (in_i),
    .in_q             (in_q),
    .early_control    (new_early_control),
    .out_control      (new_out_control),
    .out_phase_wanted (new_phase_wanted),
    .magnitude        (new_magnitude),
    .phase            (new_phase)
  );

  wcp_cordic_release11 #(
    .ITERATIONS (ITERATIONS)
  ) u_old (
    .clk           (clk),
    .reset         (reset),
    .in_control    (in_control),
    .in_i          (in_i),
    .in_q          (in_q),
    .early_control (old_early_control),
    .out_control   (old_out_control),
    .magnitude     (old_magnitude),
    .phase         (old_phase)
  );

endmodule
