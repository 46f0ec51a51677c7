// Reset synchronizer with an early east output and a test-mode bypass.
module npd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic east_rst_n,
  output logic core_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // These flops have no reset, so that both edges of rst_n reach the block on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign east_rst_n = test_mode ? rst_n : stage2;
  assign core_rst_n = test_mode ? rst_n : stage3;

endmodule
