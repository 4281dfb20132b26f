module update_gradient
  import dogwood_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // pass beat, in the cycle of its reads
  input  logic         pass_beat,
  input  logic [1:0]   pass_index,
  input  logic [3:0]   pass_step,
  input  logic [4:0]   beat_slot,
  input  logic         target_set,

  // read data, one cycle later
  input  logic [127:0] active_word,
  input  logic [PART_BIN_BITS-1:0] history_word,
  input  logic [PART_OUT_BITS-1:0] error_word,

  // shadow write
  output logic         write,
  output logic         write_set,
  output logic         write_high,
  output logic [4:0]   write_slot,
  output logic [63:0]  write_data,
  output logic [63:0]  write_mask,
  output logic         in_flight
);

  localparam int MULTIPLIERS = GRADIENT_MULTIPLIERS;
  localparam int PRODUCT_WIDTH = 22;
  localparam int STEP_WIDTH = PRODUCT_WIDTH - 4;

  function automatic logic [TAP_WIDTH-1:0] step_tap(input logic [TAP_WIDTH-1:0] tap, input logic [STEP_WIDTH-1:0] delta);
    logic [STEP_WIDTH:0] total;
    total = (STEP_WIDTH + 1)'($signed(tap)) + (STEP_WIDTH + 1)'($signed(delta));
    if (total[STEP_WIDTH:TAP_WIDTH-1] != {(STEP_WIDTH - TAP_WIDTH + 2){total[STEP_WIDTH]}}) begin
      return {total[STEP_WIDTH], {(TAP_WIDTH - 1){~total[STEP_WIDTH]}}};
    end
    return total[TAP_WIDTH-1:0];
  endfunction

  // read stage
  logic       valid_read_q;
  logic [1:0] index_read_q;
  logic [3:0] step_read_q;
  logic [4:0] slot_read_q;
  logic       set_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read_q <= 1'b0;
    end else begin
      valid_read_q <= pass_beat;
    end
  end

  always_ff @(posedge clk) begin
    index_read_q <= pass_index;
    step_read_q <= pass_step;
    slot_read_q <= beat_slot;
    set_read_q <= target_set;
  end

  // operands of each multiplier's tap
  logic [MULTIPLIERS-1:0][1:0]               tap_index;
  logic                                      valid_operand_q;
  logic                                      gated_operand_clk;
  logic [MULTIPLIERS-1:0][2*BIN_WIDTH-1:0]   input_operand_q;
  logic [MULTIPLIERS-1:0][2*OUT_WIDTH-1:0]   error_operand_q;
  logic [MULTIPLIERS-1:0][2*TAP_WIDTH-1:0]   tap_operand_q;
  logic [3:0]                                step_operand_q;
  logic [4:0]                                slot_operand_q;
  logic                                      set_operand_q;
  logic                                      high_operand_q;
  logic                                      half_operand_q;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_operand
    if (MULTIPLIERS == 1) begin : g_single
      assign tap_index[multiplier] = index_read_q;
    end else begin : g_pair
      assign tap_index[multiplier] = {index_read_q[0], 1'(multiplier)};
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_read_q),
    .test_enable (test_mode),
    .gated_clk   (gated_operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_operand_q <= 1'b0;
    end else begin
      valid_operand_q <= valid_read_q;
    end
  end

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_operand_register
    always_ff @(posedge gated_operand_clk) begin
      input_operand_q[multiplier] <= tap_index[multiplier][0] ? history_word[2 * BIN_WIDTH +: 2 * BIN_WIDTH] : history_word[0 +: 2 * BIN_WIDTH];
      error_operand_q[multiplier] <= tap_index[multiplier][1] ? error_word[2 * OUT_WIDTH +: 2 * OUT_WIDTH] : error_word[0 +: 2 * OUT_WIDTH];
      tap_operand_q[multiplier] <= active_word[2 * TAP_WIDTH * tap_index[multiplier] +: 2 * TAP_WIDTH];
    end
  end

  always_ff @(posedge gated_operand_clk) begin
    step_operand_q <= step_read_q;
    slot_operand_q <= slot_read_q;
    set_operand_q <= set_read_q;
    high_operand_q <= tap_index[0][1];
    half_operand_q <= tap_index[0][0];
  end

  // partial products of conj(X) E in carry-save form
  logic                                         valid_product_q;
  logic                                         gated_product_clk;
  logic [MULTIPLIERS-1:0][1:0][1:0][PRODUCT_WIDTH-1:0] reduced;
  logic [MULTIPLIERS-1:0][1:0][1:0][PRODUCT_WIDTH-1:0] reduced_product_q;
  logic [MULTIPLIERS-1:0][2*TAP_WIDTH-1:0]      tap_product_q;
  logic [3:0]                                   step_product_q;
  logic [4:0]                                   slot_product_q;
  logic                                         set_product_q;
  logic                                         high_product_q;
  logic                                         half_product_q;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_product
    logic [BIN_WIDTH-1:0] x_i;
    logic [BIN_WIDTH-1:0] x_q;
    logic [OUT_WIDTH-1:0] e_i;
    logic [OUT_WIDTH-1:0] e_q;

    assign x_i = input_operand_q[multiplier][0 +: BIN_WIDTH];
    assign x_q = input_operand_q[multiplier][BIN_WIDTH +: BIN_WIDTH];
    assign e_i = error_operand_q[multiplier][0 +: OUT_WIDTH];
    assign e_q = error_operand_q[multiplier][OUT_WIDTH +: OUT_WIDTH];

    // real part: x_i e_i + x_q e_q
    partition_product_sum #(
      .PRODUCTS           (2),
      .MULTIPLIER_WIDTH   (BIN_WIDTH),
      .MULTIPLICAND_WIDTH (OUT_WIDTH),
      .WIDTH              (PRODUCT_WIDTH),
      .SUBTRACT           (2'b00),
      .OFFSET             ('0),
      .LEFT               (2)
    ) u_real (
      .multiplier   ({x_q, x_i}),
      .multiplicand ({e_q, e_i}),
      .reduced      (reduced[multiplier][0])
    );

    // imaginary part: x_i e_q - x_q e_i
    partition_product_sum #(
      .PRODUCTS           (2),
      .MULTIPLIER_WIDTH   (BIN_WIDTH),
      .MULTIPLICAND_WIDTH (OUT_WIDTH),
      .WIDTH              (PRODUCT_WIDTH),
      .SUBTRACT           (2'b10),
      .OFFSET             ('0),
      .LEFT               (2)
    ) u_imaginary (
      .multiplier   ({x_q, x_i}),
      .multiplicand ({e_i, e_q}),
      .reduced      (reduced[multiplier][1])
    );
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_operand_q),
    .test_enable (test_mode),
    .gated_clk   (gated_product_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product_q <= 1'b0;
    end else begin
      valid_product_q <= valid_operand_q;
    end
  end

  always_ff @(posedge gated_product_clk) begin
    reduced_product_q <= reduced;
    tap_product_q <= tap_operand_q;
    step_product_q <= step_operand_q;
    slot_product_q <= slot_operand_q;
    set_product_q <= set_operand_q;
    high_product_q <= high_operand_q;
    half_product_q <= half_operand_q;
  end

  // final add and step shift
  logic                                       valid_shift_q;
  logic                                       gated_shift_clk;
  logic [MULTIPLIERS-1:0][1:0][STEP_WIDTH-1:0] delta_shift_q;
  logic [MULTIPLIERS-1:0][2*TAP_WIDTH-1:0]    tap_shift_q;
  logic [4:0]                                 slot_shift_q;
  logic                                       set_shift_q;
  logic                                       high_shift_q;
  logic                                       half_shift_q;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (valid_product_q),
    .test_enable (test_mode),
    .gated_clk   (gated_shift_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_shift_q <= 1'b0;
    end else begin
      valid_shift_q <= valid_product_q;
    end
  end

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_shift
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [PRODUCT_WIDTH-1:0] product;
      logic signed [PRODUCT_WIDTH-1:0] shifted;

      assign product = reduced_product_q[multiplier][part][0] + reduced_product_q[multiplier][part][1];
      assign shifted = product >>> (5'(step_product_q) + 5'd4);

      always_ff @(posedge gated_shift_clk) begin
        delta_shift_q[multiplier][part] <= shifted[STEP_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge gated_shift_clk) begin
    tap_shift_q <= tap_product_q;
    slot_shift_q <= slot_product_q;
    set_shift_q <= set_product_q;
    high_shift_q <= high_product_q;
    half_shift_q <= half_product_q;
  end

  // tap step with saturation, and the write register
  logic                                    valid_write_q;
  logic                                    gated_write_clk;
  logic [MULTIPLIERS-1:0][2*TAP_WIDTH-1:0] stepped;
  logic [63:0]                             data_write_q;
  logic [63:0]                             mask_write;
  logic [4:0]                              slot_write_q;
  logic                                    set_write_q;
  logic                                    high_write_q;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_step
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign stepped[multiplier][TAP_WIDTH * part +: TAP_WIDTH] = step_tap(tap_shift_q[multiplier][TAP_WIDTH * part +: TAP_WIDTH], delta_shift_q[multiplier][part]);
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (valid_shift_q),
    .test_enable (test_mode),
    .gated_clk   (gated_write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_write_q <= 1'b0;
    end else begin
      valid_write_q <= valid_shift_q;
    end
  end

  // one multiplier writes one tap of a half word, two write the whole half word
  if (MULTIPLIERS == 1) begin : g_single_write
    logic half_write_q;

    always_ff @(posedge gated_write_clk) begin
      data_write_q <= {stepped[0], stepped[0]};
      half_write_q <= half_shift_q;
    end

    assign mask_write = {{32{half_write_q}}, {32{~half_write_q}}};
  end else begin : g_pair_write
    always_ff @(posedge gated_write_clk) begin
      data_write_q <= {stepped[1], stepped[0]};
    end

    assign mask_write = {64{1'b1}};
  end

  always_ff @(posedge gated_write_clk) begin
    slot_write_q <= slot_shift_q;
    set_write_q <= set_shift_q;
    high_write_q <= high_shift_q;
  end

  assign write = valid_write_q;
  assign write_set = set_write_q;
  assign write_high = high_write_q;
  assign write_slot = slot_write_q;
  assign write_data = data_write_q;
  assign write_mask = mask_write;
  assign in_flight = valid_read_q | valid_operand_q | valid_product_q | valid_shift_q | valid_write_q;

endmodule
