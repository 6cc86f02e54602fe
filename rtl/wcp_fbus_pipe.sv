// Two register stages of the DDR write-data bus on its own clock
module wcp_fbus_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_strobe,
  output logic [127:0] out_data,
  output logic [15:0]  out_strobe
);

  logic [127:0] stage1_data;
  logic [15:0]  stage1_strobe;
  logic [127:0] stage2_data;
  logic [15:0]  stage2_strobe;

  // Data stages
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
  end

  // Byte enables, cleared by the bus reset
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_strobe <= '0;
      stage2_strobe <= '0;
    end else begin
      stage1_strobe <= in_strobe;
      stage2_strobe <= stage1_strobe;
    end
  end

  assign out_data   = stage2_data;
  assign out_strobe = stage2_strobe;

endmodule
