module partition_butterfly
  import dogwood_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // accepted beat, in the cycle of its tap read
  input  logic                     beat,
  input  logic                     beat_start,
  input  logic [PART_BIN_BITS-1:0] bins_data,

  // tap word of the active set, one cycle later
  input  logic [127:0]             active_word,

  output logic                     butterfly_valid,
  output logic                     butterfly_block_start,
  output logic [PART_OUT_BITS-1:0] butterfly_data
);

  localparam int SUM_WIDTH = 22;

  function automatic logic [TAP_USE_WIDTH-1:0] round_tap(input logic [TAP_WIDTH-1:0] tap);
    logic [TAP_USE_WIDTH:0] rounded;
    rounded = {tap[TAP_WIDTH-1], tap[TAP_WIDTH-1:6]} + (TAP_USE_WIDTH + 1)'(tap[5]);
    if (rounded[TAP_USE_WIDTH] != rounded[TAP_USE_WIDTH-1]) begin
      return {rounded[TAP_USE_WIDTH], {(TAP_USE_WIDTH - 1){~rounded[TAP_USE_WIDTH]}}};
    end
    return rounded[TAP_USE_WIDTH-1:0];
  endfunction

  function automatic logic [OUT_WIDTH-1:0] round_output(input logic [SUM_WIDTH-1:0] full);
    logic [SUM_WIDTH-9:0] shifted;
    shifted = full[SUM_WIDTH-1:8];
    if (shifted[SUM_WIDTH-9:OUT_WIDTH-1] != {(SUM_WIDTH - 8 - OUT_WIDTH + 1){shifted[SUM_WIDTH-9]}}) begin
      return {shifted[SUM_WIDTH-9], {(OUT_WIDTH - 1){~shifted[SUM_WIDTH-9]}}};
    end
    return shifted[OUT_WIDTH-1:0];
  endfunction

  // tap read
  logic                     valid_read_q;
  logic                     start_read_q;
  logic [PART_BIN_BITS-1:0] bins_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read_q <= 1'b0;
      start_read_q <= 1'b0;
    end else begin
      valid_read_q <= beat;
      start_read_q <= beat_start;
    end
  end

  always_ff @(posedge clk) begin
    bins_read_q <= bins_data;
  end

  // tap register, rounded to the multiplier width
  logic                                 valid_tap_q;
  logic                                 start_tap_q;
  logic [PART_BIN_BITS-1:0]             bins_tap_q;
  logic [7:0][TAP_USE_WIDTH-1:0]        taps_tap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_tap_q <= 1'b0;
      start_tap_q <= 1'b0;
    end else begin
      valid_tap_q <= valid_read_q;
      start_tap_q <= start_read_q;
    end
  end

  for (genvar part = 0; part < 8; part++) begin : g_round
    always_ff @(posedge clk) begin
      taps_tap_q[part] <= round_tap(active_word[TAP_WIDTH * part +: TAP_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    bins_tap_q <= bins_read_q;
  end

  // partial products of each output part, reduced to carry-save form
  logic [BIN_WIDTH-1:0] xx_i;
  logic [BIN_WIDTH-1:0] xx_q;
  logic [BIN_WIDTH-1:0] xy_i;
  logic [BIN_WIDTH-1:0] xy_q;

  assign xx_i = bins_tap_q[0 +: BIN_WIDTH];
  assign xx_q = bins_tap_q[BIN_WIDTH +: BIN_WIDTH];
  assign xy_i = bins_tap_q[2 * BIN_WIDTH +: BIN_WIDTH];
  assign xy_q = bins_tap_q[3 * BIN_WIDTH +: BIN_WIDTH];

  // parts 0 to 3 are Yx I, Yx Q, Yy I and Yy Q
  // taps 0 to 7 are Hxx I, Hxx Q, Hxy I, Hxy Q, Hyx I, Hyx Q, Hyy I and Hyy Q
  logic [3:0][3:0][BIN_WIDTH-1:0]     multiplier;
  logic [3:0][3:0][TAP_USE_WIDTH-1:0] multiplicand;
  logic [3:0][1:0][SUM_WIDTH-1:0]     reduced;

  for (genvar output_pol = 0; output_pol < 2; output_pol++) begin : g_polarization
    localparam int FIRST = 4 * output_pol;

    assign multiplier[2 * output_pol] = {xy_q, xy_i, xx_q, xx_i};
    assign multiplicand[2 * output_pol] = {taps_tap_q[FIRST + 3], taps_tap_q[FIRST + 2], taps_tap_q[FIRST + 1], taps_tap_q[FIRST]};
    assign multiplier[2 * output_pol + 1] = {xy_i, xy_q, xx_i, xx_q};
    assign multiplicand[2 * output_pol + 1] = {taps_tap_q[FIRST + 3], taps_tap_q[FIRST + 2], taps_tap_q[FIRST + 1], taps_tap_q[FIRST]};
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    localparam logic [3:0] SUBTRACT = (part % 2 == 0) ? 4'b1010 : 4'b0000;

    partition_product_sum #(
      .PRODUCTS           (4),
      .MULTIPLIER_WIDTH   (BIN_WIDTH),
      .MULTIPLICAND_WIDTH (TAP_USE_WIDTH),
      .WIDTH              (SUM_WIDTH),
      .SUBTRACT           (SUBTRACT),
      .OFFSET             (SUM_WIDTH'(128)),
      .LEFT               (2)
    ) u_products (
      .multiplier   (multiplier[part]),
      .multiplicand (multiplicand[part]),
      .reduced      (reduced[part])
    );
  end

  logic                       valid_product_q;
  logic                       start_product_q;
  logic [3:0][1:0][SUM_WIDTH-1:0] reduced_product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product_q <= 1'b0;
      start_product_q <= 1'b0;
    end else begin
      valid_product_q <= valid_tap_q;
      start_product_q <= start_tap_q;
    end
  end

  always_ff @(posedge clk) begin
    reduced_product_q <= reduced;
  end

  // final add, rounding and saturation
  logic                             valid_sum_q;
  logic                             start_sum_q;
  logic [3:0][OUT_WIDTH-1:0]        result_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sum_q <= 1'b0;
      start_sum_q <= 1'b0;
    end else begin
      valid_sum_q <= valid_product_q;
      start_sum_q <= start_product_q;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_final
    always_ff @(posedge clk) begin
      result_sum_q[part] <= round_output(reduced_product_q[part][0] + reduced_product_q[part][1]);
    end
  end

  // output register
  logic                     valid_out_q;
  logic                     start_out_q;
  logic [PART_OUT_BITS-1:0] data_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out_q <= 1'b0;
      start_out_q <= 1'b0;
    end else begin
      valid_out_q <= valid_sum_q;
      start_out_q <= start_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    data_out_q <= result_sum_q;
  end

  assign butterfly_valid = valid_out_q;
  assign butterfly_block_start = start_out_q;
  assign butterfly_data = data_out_q;

endmodule
