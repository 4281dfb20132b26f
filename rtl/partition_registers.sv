module partition_registers
  import dogwood_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // registered request, with the partitions that perform and answer it decoded
  input  logic                     request_perform,
  input  logic                     request_answer,
  input  logic                     request_write,
  input  logic [REG_ADDR_BITS-1:0] request_address,
  input  logic [31:0]              request_data,

  // configuration
  output logic                     update_enable,
  output logic [3:0]               butterfly_step,
  output logic [7:0]               error_offset,
  output logic                     bist_start,

  // status
  input  logic                     busy,
  input  logic                     init_busy,
  input  logic                     active_set,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic [5:0]               bist_pass,

  // events
  input  logic                     drop_event,
  input  logic                     skip_event,
  input  logic [2:0]               cancel_events,
  input  logic                     framing_event,
  input  logic                     update_event,

  // TAP reads
  output logic                     tap_request,
  output logic                     tap_shadow,
  output logic [4:0]               tap_slot,
  output logic [1:0]               tap_index,
  input  logic                     tap_done,
  input  logic [31:0]              tap_data,

  // response
  output logic                     response_valid,
  output logic                     response_error,
  output logic [31:0]              response_data
);

  // word offsets
  localparam logic [9:0] UPDATE_CONTROL = 10'h000;
  localparam logic [9:0] BUTTERFLY_STEP = 10'h001;
  localparam logic [9:0] ERROR_OFFSET = 10'h002;
  localparam logic [9:0] UPDATE_STATUS = 10'h003;
  localparam logic [9:0] DROP_COUNT = 10'h004;
  localparam logic [9:0] SKIP_COUNT = 10'h005;
  localparam logic [9:0] CANCEL_COUNT = 10'h006;
  localparam logic [9:0] FRAMING_COUNT = 10'h007;
  localparam logic [9:0] UPDATE_COUNT = 10'h008;
  localparam logic [9:0] BIST_CONTROL = 10'h009;
  localparam logic [9:0] BIST_STATUS = 10'h00a;

  logic [9:0]  word;
  logic        tap_window;
  logic        mapped;
  logic        write;
  logic        config_write;
  logic [31:0] read_value;
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic [15:0] cancel_count;
  logic [15:0] framing_count;
  logic [15:0] update_count;

  // decode
  assign word = request_address[REG_ADDR_BITS-1:2];
  assign tap_window = request_address[11:10] == 2'b10;
  assign mapped = tap_window | (word <= BIST_STATUS);
  assign write = request_perform & request_write;

  // configuration registers
  logic config_clk;

  assign config_write = write & ((word == UPDATE_CONTROL) | (word == BUTTERFLY_STEP) | (word == ERROR_OFFSET));

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
      butterfly_step <= 4'd4;
      error_offset <= 8'd64;
    end else begin
      if (word == UPDATE_CONTROL) begin
        update_enable <= request_data[0];
      end
      if (word == BUTTERFLY_STEP) begin
        butterfly_step <= request_data[3:0];
      end
      if (word == ERROR_OFFSET) begin
        error_offset <= request_data[7:0];
      end
    end
  end

  assign bist_start = write & (word == BIST_CONTROL) & request_data[0];

  // counters
  partition_event_counter #(.SATURATE(1'b1)) u_drop_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (3'(drop_event)),
    .count  (drop_count)
  );

  partition_event_counter #(.SATURATE(1'b1)) u_skip_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (3'(skip_event)),
    .count  (skip_count)
  );

  partition_event_counter #(.SATURATE(1'b1)) u_cancel_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (cancel_events),
    .count  (cancel_count)
  );

  partition_event_counter #(.SATURATE(1'b1)) u_framing_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (3'(framing_event)),
    .count  (framing_count)
  );

  partition_event_counter #(.SATURATE(1'b0)) u_update_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (3'(update_event)),
    .count  (update_count)
  );

  // read data
  always_comb begin
    case (word)
      UPDATE_CONTROL: read_value = {31'd0, update_enable};
      BUTTERFLY_STEP: read_value = {28'd0, butterfly_step};
      ERROR_OFFSET:   read_value = {24'd0, error_offset};
      UPDATE_STATUS:  read_value = {28'd0, bist_busy, active_set, init_busy, busy};
      DROP_COUNT:     read_value = {16'd0, drop_count};
      SKIP_COUNT:     read_value = {16'd0, skip_count};
      CANCEL_COUNT:   read_value = {16'd0, cancel_count};
      FRAMING_COUNT:  read_value = {16'd0, framing_count};
      UPDATE_COUNT:   read_value = {16'd0, update_count};
      BIST_STATUS:    read_value = {18'd0, bist_pass, 6'd0, &bist_pass, bist_done};
      default:        read_value = 32'd0;
    endcase
  end

  // TAP reads answer later, everything else two cycles after the request
  logic immediate;

  assign tap_request = request_answer & ~request_write & tap_window;
  assign tap_shadow = request_address[9];
  assign tap_slot = request_address[8:4];
  assign tap_index = request_address[3:2];
  assign immediate = request_answer & ~tap_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else begin
      response_valid <= immediate | tap_done;
      response_error <= immediate & ~mapped;
      if (tap_done) begin
        response_data <= tap_data;
      end else if (immediate && !request_write && mapped) begin
        response_data <= read_value;
      end else begin
        response_data <= 32'd0;
      end
    end
  end

endmodule
