module cdc_handshake_core
  import dogwood_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     test_mode,

  // request from the cfg_clk side
  input  logic                     request,
  input  logic [3:0]               request_tag,
  input  logic                     request_write,
  input  logic [AXI_ADDR_BITS-1:2] request_word,
  input  logic [31:0]              request_wdata,
  input  logic                     request_strobe_full,

  // one access at a time to the decoder, with its fields held until the next
  output logic                     command_valid,
  output logic                     command_write,
  output logic [AXI_ADDR_BITS-1:2] command_word,
  output logic [31:0]              command_wdata,
  output logic                     command_strobe_full,
  input  logic                     response_valid,

  // acknowledge to the cfg_clk side
  output logic                     acknowledge,
  output logic [3:0]               acknowledge_tag,
  output logic                     busy
);

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // request level, registered on arrival
  logic request_seen;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // busy until the acknowledge falls
  assign command_valid = request_seen && !busy;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (command_valid) begin
      busy <= 1'b1;
    end else if (acknowledge && !request_seen) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (response_valid) begin
      acknowledge <= 1'b1;
    end
  end

  // the fields follow the cfg_clk side while no command runs, and the
  // cfg_clk side loads them with the request level, so both arrive together
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (core_clk),
    .enable      (!busy),
    .test_enable (test_mode),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    acknowledge_tag <= request_tag;
    command_write <= request_write;
    command_word <= request_word;
    command_wdata <= request_wdata;
    command_strobe_full <= request_strobe_full;
  end

endmodule
