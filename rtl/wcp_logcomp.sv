// Log compression to 12 bits, exponent and seven mantissa bits, registered
module wcp_logcomp (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [24:0] in_sum,
  input  logic [13:0]        in_phase,
  input  logic               in_row_last,
  input  logic               in_ping_start,
  input  logic               in_ping_take,
  input  logic               in_ping_end,
  output logic               lane_valid,
  output logic [11:0]        lane_amp,
  output logic [13:0]        lane_phase,
  output logic               lane_row_last,
  output logic               lane_ping_start,
  output logic               lane_ping_take,
  output logic               lane_ping_end
);

  logic [4:0]  exponent;
  logic [23:0] normalized;
  logic        positive;

  // Leading one
  always_comb begin
    exponent = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (in_sum[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign positive   = !in_sum[24] && in_sum[23:0] != 24'd0;
  assign normalized = in_sum[23:0] << (5'd23 - exponent);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid      <= 1'b0;
      lane_row_last   <= 1'b0;
      lane_ping_start <= 1'b0;
      lane_ping_take  <= 1'b0;
      lane_ping_end   <= 1'b0;
    end else begin
      lane_valid      <= in_valid;
      lane_row_last   <= in_row_last;
      lane_ping_start <= in_ping_start;
      lane_ping_take  <= in_ping_take;
      lane_ping_end   <= in_ping_end;
    end
    lane_amp   <= positive ? {exponent, normalized[22:16]} : 12'd0;
    lane_phase <= in_phase;
  end

endmodule
