// Two-flop synchronizer for both edges of the compute reset, bypassed in test mode.
module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // These flops have no reset of their own, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
