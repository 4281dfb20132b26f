module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_gated_n;
  logic stage1_n;
  logic stage2_n;

  // in test modes the scan-controlled reset port drives the domain directly
  assign rst_gated_n = rst_async_n | test_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2_n;

endmodule
