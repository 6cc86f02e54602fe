// Reset synchronizer: asserts and releases on the domain's clock.
// In test mode the port drives the domain's reset directly, so that scan
// can control it.
module wcp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  assign reset = test_mode ? !rst_async_n : !stage2_n;

endmodule
