module top_stream_register #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             in_valid,
  input  logic             in_block_start,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_block_start,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_block_start <= in_block_start;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= in_data;
  end

endmodule
