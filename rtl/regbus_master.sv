module regbus_master
  import dogwood_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          test_mode,

  // access from the crossing, with fields held until the next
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

  // register bus, whose request fields also carry the top register accesses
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

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // address windows
  logic window_top;
  logic window_broadcast;
  logic window_partition;
  logic strobe_error;
  logic top_command;
  logic bus_command;

  assign window_top = command_word[15:8] == 8'h00;
  assign window_broadcast = command_word[15:12] == 4'h7;
  assign window_partition = command_word[15];
  assign strobe_error = command_write && !command_strobe_full;
  assign top_command = window_top && !strobe_error;
  assign bus_command = (window_broadcast || window_partition) && !strobe_error;

  // decoded request
  logic refused;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      top_access <= 1'b0;
      reg_req_valid <= 1'b0;
      refused <= 1'b0;
    end else begin
      top_access <= command_valid && top_command;
      reg_req_valid <= command_valid && bus_command;
      refused <= command_valid && !top_command && !bus_command;
    end
  end

  logic                     request_clk;
  logic [REG_ADDR_BITS-3:0] request_word;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (command_valid),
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

  // one request at a time, answered once by a single partition
  logic waiting;
  logic bus_answer;
  logic bus_valid;

  assign bus_answer = waiting && bus_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else begin
      waiting <= reg_req_valid || (waiting && !bus_answer);
    end
  end

  // responses, ORed and registered
  // partitions that do not answer hold theirs at 0, so the OR passes the one that does
  logic        any_valid;
  logic        any_error;
  logic [31:0] any_rdata;

  always_comb begin
    any_valid = 1'b0;
    any_error = 1'b0;
    any_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      any_valid = any_valid | reg_rsp_valid[p];
      any_error = any_error | reg_rsp_error[p];
      any_rdata = any_rdata | reg_rsp_rdata[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= any_valid;
    end
  end

  logic        bus_clk;
  logic        bus_error;
  logic [31:0] bus_rdata;

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (waiting),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_error <= any_error;
    bus_rdata <= any_rdata;
  end

  // response, registered with the acknowledge and held for it
  logic response_clk;

  assign response_valid = top_access || refused || bus_answer;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_valid),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (bus_answer) begin
      response_error <= bus_error;
      response_rdata <= bus_error ? 32'd0 : bus_rdata;
    end else if (top_access && !top_error) begin
      response_error <= 1'b0;
      response_rdata <= reg_req_write ? 32'd0 : top_rdata;
    end else begin
      response_error <= 1'b1;
      response_rdata <= 32'd0;
    end
  end

endmodule
