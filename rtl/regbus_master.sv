module regbus_master
  import dogwood_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          test_mode,

  // access from the crossing, with fields held by the cfg_clk side
  input  logic                          command_valid,
  input  logic                          command_write,
  input  logic [AXI_ADDR_BITS-1:2]      command_word,
  input  logic [31:0]                   command_wdata,
  input  logic                          command_strobe_full,
  output logic                          response_valid,
  output logic                          response_error,
  output logic [31:0]                   response_rdata,

  // top registers
  output logic                          top_access,
  input  logic                          top_error,
  input  logic [31:0]                   top_rdata,

  // register bus
  output logic                          reg_req_valid,
  output logic                          reg_req_write,
  output logic                          reg_req_broadcast,
  output logic [2:0]                    reg_req_target,
  output logic [REG_ADDR_BITS-1:0]      reg_req_addr,
  output logic [31:0]                   reg_req_wdata,
  input  logic [PARTITIONS-1:0]         reg_rsp_valid,
  input  logic [PARTITIONS-1:0]         reg_rsp_error,
  input  logic [PARTITIONS-1:0][31:0]   reg_rsp_rdata
);

  // address windows
  logic window_top;
  logic window_broadcast;
  logic window_partition;
  logic strobe_error;
  logic bus_access;
  logic local_answer;
  logic local_error;

  assign window_top = command_word[15:8] == 8'h00;
  assign window_broadcast = command_word[15:12] == 4'h7;
  assign window_partition = command_word[15];
  assign strobe_error = command_write && !command_strobe_full;
  assign top_access = command_valid && window_top && !strobe_error;
  assign bus_access = command_valid && (window_broadcast || window_partition) && !strobe_error;
  assign local_answer = command_valid && !bus_access;
  assign local_error = strobe_error || !window_top || top_error;

  // partitions that do not answer hold their response at 0
  logic        bus_valid;
  logic        bus_error;
  logic [31:0] bus_rdata;

  always_comb begin
    bus_valid = 1'b0;
    bus_error = 1'b0;
    bus_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      bus_valid = bus_valid | reg_rsp_valid[p];
      bus_error = bus_error | reg_rsp_error[p];
      bus_rdata = bus_rdata | reg_rsp_rdata[p];
    end
  end

  // one request at a time
  logic waiting;
  logic bus_answer;

  assign bus_answer = waiting && bus_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting <= 1'b0;
      reg_req_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      waiting <= bus_access || (waiting && !bus_valid);
      reg_req_valid <= bus_access;
      response_valid <= local_answer || bus_answer;
    end
  end

  // request fields
  logic                     request_clk;
  logic [REG_ADDR_BITS-3:0] request_word;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (bus_access),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_req_write <= command_write;
    reg_req_broadcast <= window_broadcast;
    reg_req_target <= window_broadcast ? 3'd0 : command_word[14:12];
    request_word <= command_word[REG_ADDR_BITS-1:2];
    reg_req_wdata <= command_wdata;
  end

  assign reg_req_addr = {request_word, 2'b00};

  // response, held for the acknowledge
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (local_answer || bus_answer),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (local_answer) begin
      response_error <= local_error;
      response_rdata <= (local_error || command_write) ? 32'd0 : top_rdata;
    end else begin
      response_error <= bus_error;
      response_rdata <= bus_error ? 32'd0 : bus_rdata;
    end
  end

endmodule
