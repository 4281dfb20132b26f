module partition_framing
  import dogwood_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       halted,

  // registered bins beat
  input  logic       bins_valid,
  input  logic       bins_block_start,

  // accepted beat
  output logic       beat,
  output logic       beat_start,
  output logic [4:0] beat_slot,
  output logic       update_block,
  output logic       framing_error
);

  localparam logic [1:0] INTERVAL_MASK = 2'(UPDATE_INTERVAL_BLOCKS - 1);

  logic       in_block_q;
  logic [4:0] next_slot_q;
  logic [1:0] block_number_q;

  logic       offered;
  logic       early_start;
  logic       missing_start;

  assign offered = bins_valid & ~halted;
  assign early_start = offered & bins_block_start & in_block_q & (next_slot_q != 5'd0);
  assign missing_start = offered & ~bins_block_start & in_block_q & (next_slot_q == 5'd0);

  assign beat_start = offered & bins_block_start;
  assign beat = beat_start | (offered & in_block_q & (next_slot_q != 5'd0));
  assign beat_slot = bins_block_start ? 5'd0 : next_slot_q;
  assign update_block = (block_number_q & INTERVAL_MASK) == 2'd0;
  assign framing_error = early_start | missing_start;

  // slot counter and block number
  always_ff @(posedge clk) begin
    if (!rst_n || halted) begin
      in_block_q <= 1'b0;
      next_slot_q <= 5'd0;
      block_number_q <= 2'd0;
    end else begin
      if (beat) begin
        in_block_q <= 1'b1;
        next_slot_q <= beat_slot + 5'd1;
      end else if (missing_start) begin
        in_block_q <= 1'b0;
      end
      if (beat_start) begin
        block_number_q <= block_number_q + 2'd1;
      end
    end
  end

endmodule
