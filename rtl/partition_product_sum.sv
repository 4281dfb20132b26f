module partition_product_sum #(
  parameter int                     PRODUCTS = 4,
  parameter int                     MULTIPLIER_WIDTH = 10,
  parameter int                     MULTIPLICAND_WIDTH = 10,
  parameter int                     WIDTH = 22,
  parameter logic [PRODUCTS-1:0]    SUBTRACT = '0,
  parameter logic [WIDTH-1:0]       OFFSET = '0,
  parameter int                     LEFT = 2
) (
  input  logic [PRODUCTS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [LEFT-1:0][WIDTH-1:0]                  reduced
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = PRODUCTS * DIGITS + PRODUCTS + 1;
  localparam int MAGNITUDE_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // radix-4 Booth rows, each digit's negation bit added in the low bits of the next row
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [DIGITS-1:0] negate;
    logic [MULTIPLIER_WIDTH:0] extended;

    assign extended = {multiplier[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]                 window;
      logic                       one;
      logic                       two;
      logic signed [MAGNITUDE_WIDTH-1:0] magnitude;
      logic signed [MAGNITUDE_WIDTH-1:0] term;
      logic [WIDTH-1:0]           shifted;

      assign window = extended[2 * digit +: 3];
      assign one = window[1] ^ window[0];
      assign two = (window == 3'b100) | (window == 3'b011);
      assign negate[digit] = window[2] ^ SUBTRACT[product];
      assign magnitude = one ? MAGNITUDE_WIDTH'($signed(multiplicand[product])) : two ? MAGNITUDE_WIDTH'($signed(multiplicand[product])) <<< 1 : '0;
      assign term = negate[digit] ? ~magnitude : magnitude;
      assign shifted = WIDTH'(term) << (2 * digit);

      if (digit == 0) begin : g_first
        assign rows[product * DIGITS + digit] = shifted;
      end else begin : g_next
        assign rows[product * DIGITS + digit] = shifted | (WIDTH'(negate[digit - 1]) << (2 * digit - 2));
      end
    end

    assign rows[PRODUCTS * DIGITS + product] = WIDTH'(negate[DIGITS - 1]) << (2 * DIGITS - 2);
  end

  assign rows[ROWS - 1] = OFFSET;

  partition_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH),
    .LEFT  (LEFT)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
