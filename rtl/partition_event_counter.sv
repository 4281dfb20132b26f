module partition_event_counter #(
  parameter bit SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  amount,
  output logic [15:0] count
);

  logic [2:0]  amount_q;
  logic [16:0] total;

  // events are counted a cycle late to keep their logic out of the adder's path
  assign total = {1'b0, count} + 17'(amount_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_q <= 3'd0;
      count <= 16'd0;
    end else begin
      amount_q <= amount;
      if (SATURATE && total[16]) begin
        count <= 16'hffff;
      end else begin
        count <= total[15:0];
      end
    end
  end

endmodule
