module axi_slave
  import dogwood_pkg::*;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_reset,
  input  logic                     test_mode,

  // AXI4-Lite
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:2] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:2] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // core reset and busy level
  input  logic                     core_reset,
  input  logic                     core_busy,

  // request level and fields
  output logic                     request,
  output logic [3:0]               request_tag,
  output logic                     request_write,
  output logic [AXI_ADDR_BITS-1:2] request_word,
  output logic [31:0]              request_wdata,
  output logic                     request_strobe_full,

  // acknowledge level and response
  input  logic                     acknowledge,
  input  logic [3:0]               acknowledge_tag,
  input  logic                     acknowledge_error,
  input  logic [31:0]              acknowledge_rdata
);

  typedef enum logic [2:0] {
    WAIT_CORE,
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        answer;
  logic        response_error;
  logic [31:0] response_rdata;

  // core side's levels, registered on arrival
  // busy reads as set until the first sample after a cfg reset
  logic       acknowledge_seen;
  logic [3:0] acknowledge_tag_seen;
  logic       core_busy_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      acknowledge_seen <= 1'b0;
      core_busy_seen <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge;
      core_busy_seen <= core_busy;
    end
  end

  always_ff @(posedge cfg_clk) begin
    acknowledge_tag_seen <= acknowledge_tag;
  end

  // an access that a core reset cuts is answered here, without the core side
  assign accept = (state == ACCEPT_WRITE) || (state == ACCEPT_READ);
  assign answer = (accept && core_reset) || ((state == REQUEST) && (core_reset || (acknowledge_seen && (acknowledge_tag_seen == request_tag))));

  always_comb begin
    state_next = state;
    case (state)
      WAIT_CORE: begin
        if (!core_busy_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (!core_reset && s_axi_awvalid && s_axi_wvalid) begin
          state_next = ACCEPT_WRITE;
        end else if (!core_reset && s_axi_arvalid) begin
          state_next = ACCEPT_READ;
        end
      end
      ACCEPT_WRITE, ACCEPT_READ: begin
        state_next = answer ? RESPOND : REQUEST;
      end
      REQUEST: begin
        if (answer) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (request_write ? s_axi_bready : s_axi_rready) begin
          state_next = WAIT_CORE;
        end
      end
      default: begin
        state_next = WAIT_CORE;
      end
    endcase
  end

  // after a cfg reset nothing is accepted until the core side is idle, so
  // that a response still in flight there can never meet a new tag
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= WAIT_CORE;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == REQUEST;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_tag <= 4'd0;
    end else if (accept) begin
      request_tag <= request_tag + 4'd1;
    end
  end

  // request fields
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (cfg_clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    request_write <= state == ACCEPT_WRITE;
    request_word <= (state == ACCEPT_WRITE) ? s_axi_awaddr : s_axi_araddr;
    request_wdata <= s_axi_wdata;
    request_strobe_full <= s_axi_wstrb == 4'hf;
  end

  // response
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (answer || cfg_reset),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_reset) begin
      response_error <= 1'b0;
      response_rdata <= '0;
    end else if (core_reset) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else begin
      response_error <= acknowledge_error;
      response_rdata <= acknowledge_rdata;
    end
  end

  // AXI outputs
  assign s_axi_awready = state == ACCEPT_WRITE;
  assign s_axi_wready = state == ACCEPT_WRITE;
  assign s_axi_arready = state == ACCEPT_READ;
  assign s_axi_bvalid = (state == RESPOND) && request_write;
  assign s_axi_rvalid = (state == RESPOND) && !request_write;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = response_rdata;

endmodule
