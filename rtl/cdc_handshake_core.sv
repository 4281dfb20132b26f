module cdc_handshake_core (
  input  logic       core_clk,
  input  logic       core_reset,

  // request level from the cfg_clk side
  input  logic       request,
  input  logic [3:0] request_tag,

  // one access at a time to the decoder
  output logic       command_valid,
  input  logic       response_valid,

  // acknowledge level back to the cfg_clk side
  output logic       acknowledge,
  output logic [3:0] acknowledge_tag,
  output logic       busy
);

  logic serving;

  assign command_valid = request && !serving && !acknowledge;
  assign busy = serving || acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else if (command_valid) begin
      serving <= 1'b1;
    end else if (serving && response_valid) begin
      serving <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_valid) begin
      acknowledge_tag <= request_tag;
    end
  end

endmodule
