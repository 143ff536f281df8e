// Reset synchronizer

module cdr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // These two flops have no reset of their own, so that both edges of the
  // pin reach the domain on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // Bypass in test mode
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
