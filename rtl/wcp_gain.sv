// Row gain: I and Q times G in Q4.12, rounded and saturated to 16 bits
module wcp_gain #(
  parameter bit OWN_CONTROL = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  in_control,
  input  logic [14:0] shared_state,
  output logic [14:0] control_state,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] gain,
  output logic [4:0]  out_control,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic [4:0]         input_control;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;

  logic [4:0]         partial_control;
  logic signed [23:0] i_low;
  logic signed [23:0] i_high;
  logic signed [23:0] q_low;
  logic signed [23:0] q_high;

  function automatic logic [15:0] scale(input logic signed [23:0] low,
                                        input logic signed [23:0] high);
    logic signed [31:0] sum;
    logic signed [19:0] shifted;
    sum     = (32'(high) <<< 8) + 32'(low) + 32'sd2048;
    shifted = sum[31:12];
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Control stages, or the other lane's as wires
  if (OWN_CONTROL) begin : g_control
    always_ff @(posedge clk) begin
      if (reset) begin
        input_control <= 5'd0;
      end else begin
        input_control <= in_control;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        partial_control <= 5'd0;
      end else begin
        partial_control <= input_control;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        out_control <= 5'd0;
      end else begin
        out_control <= partial_control;
      end
    end
  end else begin : g_shared_control
    assign {input_control, partial_control, out_control} = shared_state;
  end

  assign control_state = {input_control, partial_control, out_control};

  // Input register, aligned with the row gain
  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // Products split on the two bytes of G
  always_ff @(posedge clk) begin
    i_low  <= input_i * $signed({1'b0, gain[7:0]});
    i_high <= input_i * $signed({1'b0, gain[15:8]});
    q_low  <= input_q * $signed({1'b0, gain[7:0]});
    q_high <= input_q * $signed({1'b0, gain[15:8]});
  end

  // Sum, round and saturate
  always_ff @(posedge clk) begin
    out_i <= scale(i_low, i_high);
    out_q <= scale(q_low, q_high);
  end

endmodule
