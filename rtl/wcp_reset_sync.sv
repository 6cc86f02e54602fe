// Reset synchronizer: asserts and releases on the domain's clock.
// The first two stages synchronize; further stages only delay the reset, so
// that reset_notice warns other logic STAGES-2 cycles before the domain
// enters reset. In test mode the port drives both outputs directly.
module wcp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_notice
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_async_n};
  end

  assign reset = test_mode ? !rst_async_n : !stage_n[STAGES-1];
  assign reset_notice = test_mode ? !rst_async_n : !(&stage_n[STAGES-1:1]);

endmodule
