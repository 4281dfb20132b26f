module top_reset (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic west_reset,
  output logic cfg_reset
);

  logic       core_sync_n;
  logic       cfg_sync_n;
  logic [1:0] release_count;

  reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_sync_n)
  );

  // core reset held three cycles past its release, and a fourth by each
  // region's register, so that cfg_clk samples it on at least two edges
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      release_count <= 2'd3;
    end else if (release_count != 2'd0) begin
      release_count <= release_count - 2'd1;
    end
  end

  assign core_reset = !core_sync_n || (release_count != 2'd0);

  // west region reset register
  always_ff @(posedge core_clk) begin
    west_reset <= core_reset;
  end

  assign cfg_reset = !cfg_sync_n;

endmodule
