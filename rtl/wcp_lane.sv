// One lane of the front end: gain, CORDIC, range decimator and log.
// Both lanes see the same beat control, so only one lane is built with its
// own control registers. The other takes that lane's control state and uses
// it as wires, which leaves its gain, CORDIC and decimator with data
// registers, their clock gates and SRAMs only.
module wcp_lane #(
  parameter int CORDIC_ITERATIONS = 12,
  parameter bit OWN_CONTROL       = 1'b1
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [14:0]                    shared_gain_state,
  input  logic [6*CORDIC_ITERATIONS+8:0] shared_cordic_state,
  input  logic [95:0]                    shared_decimator_state,
  output logic [14:0]                    gain_state,
  output logic [6*CORDIC_ITERATIONS+8:0] cordic_state,
  output logic [95:0]                    decimator_state,
  input  logic                           beat_valid,
  input  logic                           beat_row_start,
  input  logic                           beat_ping_start,
  input  logic                           beat_ping_take,
  input  logic                           beat_ping_end,
  input  logic [15:0]                    beat_i,
  input  logic [15:0]                    beat_q,
  input  logic [15:0]                    gain,
  input  logic [23:0]                    row_taps,
  output logic                           lane_valid,
  output logic [11:0]                    lane_amp,
  output logic [13:0]                    lane_phase,
  output logic                           lane_row_last,
  output logic                           lane_ping_start,
  output logic                           lane_ping_take,
  output logic                           lane_ping_end
);

  // Control bits: 0 valid, 1 row start, 2 ping start, 3 ping take, 4 ping end
  logic [4:0]  beat_control;
  logic [4:0]  gained_control;
  logic [15:0] gained_i;
  logic [15:0] gained_q;

  logic [4:0]                   early_control;
  logic [4:0]                   polar_control;
  logic                         phase_wanted;
  logic [16:0]                  magnitude;
  logic [CORDIC_ITERATIONS-1:0] phase;

  logic               decimated_valid;
  logic signed [24:0] decimated_sum;
  logic [13:0]        decimated_phase;
  logic               decimated_row_last;
  logic               decimated_ping_start;
  logic               decimated_ping_take;
  logic               decimated_ping_end;

  assign beat_control = {beat_ping_end, beat_ping_take, beat_ping_start, beat_row_start, beat_valid};

  wcp_gain #(
    .OWN_CONTROL (OWN_CONTROL)
  ) u_gain (
    .clk           (clk),
    .reset         (reset),
    .in_control    (beat_control),
    .shared_state  (shared_gain_state),
    .control_state (gain_state),
    .in_i          (beat_i),
    .in_q          (beat_q),
    .gain          (gain),
    .out_control   (gained_control),
    .out_i         (gained_i),
    .out_q         (gained_q)
  );

  wcp_cordic #(
    .ITERATIONS  (CORDIC_ITERATIONS),
    .OWN_CONTROL (OWN_CONTROL)
  ) u_cordic (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .in_control       (gained_control),
    .shared_state     (shared_cordic_state),
    .control_state    (cordic_state),
    .in_i             (gained_i),
    .in_q             (gained_q),
    .early_control    (early_control),
    .out_control      (polar_control),
    .out_phase_wanted (phase_wanted),
    .magnitude        (magnitude),
    .phase            (phase)
  );

  wcp_decimator #(
    .PHASE_WIDTH (CORDIC_ITERATIONS),
    .OWN_CONTROL (OWN_CONTROL)
  ) u_dec (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .shared_state   (shared_decimator_state),
    .control_state  (decimator_state),
    .early_control  (early_control),
    .in_control     (polar_control),
    .phase_wanted   (phase_wanted),
    .magnitude      (magnitude),
    .phase          (phase),
    .row_taps       (row_taps),
    .out_valid      (decimated_valid),
    .out_sum        (decimated_sum),
    .out_phase      (decimated_phase),
    .out_row_last   (decimated_row_last),
    .out_ping_start (decimated_ping_start),
    .out_ping_take  (decimated_ping_take),
    .out_ping_end   (decimated_ping_end)
  );

  wcp_logcomp u_log (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (decimated_valid),
    .in_sum          (decimated_sum),
    .in_phase        (decimated_phase),
    .in_row_last     (decimated_row_last),
    .in_ping_start   (decimated_ping_start),
    .in_ping_take    (decimated_ping_take),
    .in_ping_end     (decimated_ping_end),
    .lane_valid      (lane_valid),
    .lane_amp        (lane_amp),
    .lane_phase      (lane_phase),
    .lane_row_last   (lane_row_last),
    .lane_ping_start (lane_ping_start),
    .lane_ping_take  (lane_ping_take),
    .lane_ping_end   (lane_ping_end)
  );

endmodule
