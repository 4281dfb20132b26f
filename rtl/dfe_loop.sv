module dfe_loop
  import dogwood_pkg::*;
#(
  localparam int SOFT_WIDTH = SAMPLE_WIDTH + 4,
  localparam int USE_WIDTH = TAP_WIDTH - 5,
  localparam int PAIR_WIDTH = USE_WIDTH + 2
) (
  input  logic                                         core_clk,
  input  logic                                         core_reset,
  input  logic                                         test_mode,

  // samples in
  input  logic                                         samples_valid,
  input  logic [SAMPLES_BITS-1:0]                      samples_data,

  // feedback taps by path (2a + b) and tap (k - 1)
  input  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i,
  input  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q,

  // decisions[i] is d[n+1-i] of the last beat, one bit per part, 1 when negative
  output logic                                         soft_valid,
  output logic [4:0][3:0]                              decisions,

  // soft value of symbol n, and of symbol n+1 as a base and two selected terms
  output logic [3:0][SOFT_WIDTH-1:0]                   soft_first,
  output logic [3:0][SOFT_WIDTH-1:0]                   base_second,
  output logic [3:0][PAIR_WIDTH-1:0]                   term_x_second,
  output logic [3:0][PAIR_WIDTH-1:0]                   term_y_second
);

  typedef logic [SOFT_WIDTH-1:0] soft_t;
  typedef logic [PAIR_WIDTH-1:0] pair_t;

  // pair values of a k = 1 tap: 0 bi+bq, 1 bi-bq, 2 -bi-bq, 3 bq-bi
  localparam int PAIR_SUM = 0;
  localparam int PAIR_DIFFERENCE = 1;
  localparam int PAIR_NEGATED_SUM = 2;
  localparam int PAIR_NEGATED_DIFFERENCE = 3;

  function automatic soft_t widen_sample(input logic [SAMPLE_WIDTH-1:0] value);
    return soft_t'($signed(value));
  endfunction

  function automatic soft_t widen_tap(input logic [USE_WIDTH-1:0] value);
    return soft_t'($signed(value));
  endfunction

  function automatic soft_t widen_pair(input pair_t value);
    return soft_t'($signed(value));
  endfunction

  function automatic soft_t compress_sum(input soft_t a, input soft_t b, input soft_t c);
    return a ^ b ^ c;
  endfunction

  // the free carry-in bit of each compressor takes the +1 of one negated term,
  // and the carry out of the sign bit is dropped because every sum fits
  function automatic soft_t compress_carry(input soft_t a, input soft_t b, input soft_t c, input logic fill);
    return soft_t'({(a & b) | (a & c) | (b & c), fill});
  endfunction

  // only the carry into the sign bit is formed, so the final add is a comparison
  function automatic logic is_negative(input soft_t sum, input soft_t carry, input logic carry_in);
    logic [SOFT_WIDTH-1:0] low;
    low = {1'b0, sum[SOFT_WIDTH-2:0]} + {1'b0, carry[SOFT_WIDTH-2:0]} + soft_t'(carry_in);
    return sum[SOFT_WIDTH-1] ^ carry[SOFT_WIDTH-1] ^ low[SOFT_WIDTH-1];
  endfunction

  // sign of the term of tap part t in output part p, from the decision's I and Q bits
  function automatic logic negate_term(input int part, input int tap_part, input logic [1:0] decision);
    logic decision_i;
    logic decision_q;
    decision_i = decision[0];
    decision_q = decision[1];
    if (part == 0) begin
      return (tap_part == 0) ? !decision_i : decision_q;
    end
    return (tap_part == 0) ? !decision_q : !decision_i;
  endfunction

  // pair value for output part p and decision {d_i, d_q} of one polarization
  function automatic int pair_select(input int part, input int decision);
    if (part == 0) begin
      case (decision)
        0: return PAIR_NEGATED_DIFFERENCE;
        1: return PAIR_NEGATED_SUM;
        2: return PAIR_SUM;
        default: return PAIR_DIFFERENCE;
      endcase
    end
    case (decision)
      0: return PAIR_NEGATED_SUM;
      1: return PAIR_DIFFERENCE;
      2: return PAIR_NEGATED_DIFFERENCE;
      default: return PAIR_SUM;
    endcase
  endfunction

  // sample register
  logic                    sample_valid;
  logic [SAMPLES_BITS-1:0] sample_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= samples_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_data <= samples_data;
  end

  // operands
  soft_t [3:0][12:0]                first_operands;
  logic  [3:0][11:0]                first_flags;
  soft_t [3:0][8:0]                 second_operands;
  logic  [3:0][7:0]                 second_flags;
  pair_t [3:0][3:0]                 pair_values;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_operands[c][0] = widen_sample(sample_data[SAMPLE_WIDTH*c +: SAMPLE_WIDTH]);
      second_operands[c][0] = widen_sample(sample_data[4*SAMPLE_WIDTH + SAMPLE_WIDTH*c +: SAMPLE_WIDTH]);
      for (int k = 0; k < FEEDBACK_TAPS; k++) begin
        for (int b = 0; b < 2; b++) begin
          for (int t = 0; t < 2; t++) begin
            logic [USE_WIDTH-1:0] value;
            logic                 flag;
            value = (t == 0) ? tap_i[2*(c/2) + b][k][TAP_WIDTH-1:5] : tap_q[2*(c/2) + b][k][TAP_WIDTH-1:5];
            flag = negate_term(c % 2, t, decisions[k][2*b +: 2]);
            first_operands[c][1 + 4*k + 2*b + t] = widen_tap(value) ^ {SOFT_WIDTH{flag}};
            first_flags[c][4*k + 2*b + t] = flag;
            if (k > 0) begin
              flag = negate_term(c % 2, t, decisions[k-1][2*b +: 2]);
              second_operands[c][1 + 4*(k-1) + 2*b + t] = widen_tap(value) ^ {SOFT_WIDTH{flag}};
              second_flags[c][4*(k-1) + 2*b + t] = flag;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [PAIR_WIDTH-1:0] tap_i_use;
      logic signed [PAIR_WIDTH-1:0] tap_q_use;
      tap_i_use = PAIR_WIDTH'($signed(tap_i[p][0][TAP_WIDTH-1:5]));
      tap_q_use = PAIR_WIDTH'($signed(tap_q[p][0][TAP_WIDTH-1:5]));
      pair_values[p][PAIR_SUM] = tap_i_use + tap_q_use;
      pair_values[p][PAIR_DIFFERENCE] = tap_i_use - tap_q_use;
      pair_values[p][PAIR_NEGATED_SUM] = -tap_i_use - tap_q_use;
      pair_values[p][PAIR_NEGATED_DIFFERENCE] = tap_q_use - tap_i_use;
    end
  end

  // slicing
  logic  [3:0] first_decision;
  logic  [3:0] second_decision;
  soft_t [3:0] first_soft;
  soft_t [3:0] second_base;
  pair_t [3:0] second_term_x;
  pair_t [3:0] second_term_y;

  for (genvar c = 0; c < 4; c++) begin : gen_part
    soft_t [3:0]      level1_sum;
    soft_t [3:0]      level1_carry;
    soft_t [2:0]      level2_sum;
    soft_t [2:0]      level2_carry;
    soft_t [1:0]      level3_sum;
    soft_t [1:0]      level3_carry;
    soft_t            level4_sum;
    soft_t            level4_carry;
    soft_t            level5_sum;
    soft_t            level5_carry;
    soft_t [2:0]      base1_sum;
    soft_t [2:0]      base1_carry;
    soft_t [1:0]      base2_sum;
    soft_t [1:0]      base2_carry;
    soft_t            base3_sum;
    soft_t            base3_carry;
    soft_t            base4_sum;
    soft_t            base4_carry;
    soft_t [3:0]      partial_sum;
    soft_t [3:0]      partial_carry;
    logic  [3:0][3:0] guess_negative;
    pair_t [3:0]      term_x;
    pair_t [3:0]      term_y;

    // symbol n: thirteen operands down to two
    assign level1_sum[0] = compress_sum(first_operands[c][0], first_operands[c][1], first_operands[c][2]);
    assign level1_carry[0] = compress_carry(first_operands[c][0], first_operands[c][1], first_operands[c][2], first_flags[c][0]);
    assign level1_sum[1] = compress_sum(first_operands[c][3], first_operands[c][4], first_operands[c][5]);
    assign level1_carry[1] = compress_carry(first_operands[c][3], first_operands[c][4], first_operands[c][5], first_flags[c][1]);
    assign level1_sum[2] = compress_sum(first_operands[c][6], first_operands[c][7], first_operands[c][8]);
    assign level1_carry[2] = compress_carry(first_operands[c][6], first_operands[c][7], first_operands[c][8], first_flags[c][2]);
    assign level1_sum[3] = compress_sum(first_operands[c][9], first_operands[c][10], first_operands[c][11]);
    assign level1_carry[3] = compress_carry(first_operands[c][9], first_operands[c][10], first_operands[c][11], first_flags[c][3]);

    assign level2_sum[0] = compress_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign level2_carry[0] = compress_carry(level1_sum[0], level1_carry[0], level1_sum[1], first_flags[c][4]);
    assign level2_sum[1] = compress_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign level2_carry[1] = compress_carry(level1_carry[1], level1_sum[2], level1_carry[2], first_flags[c][5]);
    assign level2_sum[2] = compress_sum(level1_sum[3], level1_carry[3], first_operands[c][12]);
    assign level2_carry[2] = compress_carry(level1_sum[3], level1_carry[3], first_operands[c][12], first_flags[c][6]);

    assign level3_sum[0] = compress_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    assign level3_carry[0] = compress_carry(level2_sum[0], level2_carry[0], level2_sum[1], first_flags[c][7]);
    assign level3_sum[1] = compress_sum(level2_carry[1], level2_sum[2], level2_carry[2]);
    assign level3_carry[1] = compress_carry(level2_carry[1], level2_sum[2], level2_carry[2], first_flags[c][8]);

    assign level4_sum = compress_sum(level3_sum[0], level3_carry[0], level3_sum[1]);
    assign level4_carry = compress_carry(level3_sum[0], level3_carry[0], level3_sum[1], first_flags[c][9]);

    assign level5_sum = compress_sum(level4_sum, level4_carry, level3_carry[1]);
    assign level5_carry = compress_carry(level4_sum, level4_carry, level3_carry[1], first_flags[c][10]);

    assign first_decision[c] = is_negative(level5_sum, level5_carry, first_flags[c][11]);
    assign first_soft[c] = level5_sum + level5_carry + soft_t'(first_flags[c][11]);

    // symbol n+1 without the d[n] terms: nine operands down to two
    assign base1_sum[0] = compress_sum(second_operands[c][0], second_operands[c][1], second_operands[c][2]);
    assign base1_carry[0] = compress_carry(second_operands[c][0], second_operands[c][1], second_operands[c][2], second_flags[c][0]);
    assign base1_sum[1] = compress_sum(second_operands[c][3], second_operands[c][4], second_operands[c][5]);
    assign base1_carry[1] = compress_carry(second_operands[c][3], second_operands[c][4], second_operands[c][5], second_flags[c][1]);
    assign base1_sum[2] = compress_sum(second_operands[c][6], second_operands[c][7], second_operands[c][8]);
    assign base1_carry[2] = compress_carry(second_operands[c][6], second_operands[c][7], second_operands[c][8], second_flags[c][2]);

    assign base2_sum[0] = compress_sum(base1_sum[0], base1_carry[0], base1_sum[1]);
    assign base2_carry[0] = compress_carry(base1_sum[0], base1_carry[0], base1_sum[1], second_flags[c][3]);
    assign base2_sum[1] = compress_sum(base1_carry[1], base1_sum[2], base1_carry[2]);
    assign base2_carry[1] = compress_carry(base1_carry[1], base1_sum[2], base1_carry[2], second_flags[c][4]);

    assign base3_sum = compress_sum(base2_sum[0], base2_carry[0], base2_sum[1]);
    assign base3_carry = compress_carry(base2_sum[0], base2_carry[0], base2_sum[1], second_flags[c][5]);

    assign base4_sum = compress_sum(base3_sum, base3_carry, base2_carry[1]);
    assign base4_carry = compress_carry(base3_sum, base3_carry, base2_carry[1], second_flags[c][6]);

    assign second_base[c] = base4_sum + base4_carry + soft_t'(second_flags[c][7]);

    // symbol n+1 for each of the sixteen values of d[n]
    for (genvar i = 0; i < 4; i++) begin : gen_guess_x
      assign term_x[i] = pair_values[2*(c/2)][pair_select(c % 2, i)];
      assign term_y[i] = pair_values[2*(c/2) + 1][pair_select(c % 2, i)];
      assign partial_sum[i] = compress_sum(base4_sum, base4_carry, widen_pair(term_x[i]));
      assign partial_carry[i] = compress_carry(base4_sum, base4_carry, widen_pair(term_x[i]), second_flags[c][7]);
      for (genvar j = 0; j < 4; j++) begin : gen_guess_y
        soft_t guess_sum;
        soft_t guess_carry;
        assign guess_sum = compress_sum(partial_sum[i], partial_carry[i], widen_pair(term_y[j]));
        assign guess_carry = compress_carry(partial_sum[i], partial_carry[i], widen_pair(term_y[j]), 1'b0);
        assign guess_negative[i][j] = is_negative(guess_sum, guess_carry, 1'b0);
      end
    end

    // d[n] selects the guess and the terms that the next stage adds back
    assign second_decision[c] = guess_negative[{first_decision[0], first_decision[1]}][{first_decision[2], first_decision[3]}];
    assign second_term_x[c] = term_x[{first_decision[0], first_decision[1]}];
    assign second_term_y[c] = term_y[{first_decision[2], first_decision[3]}];
  end

  // decision and soft registers
  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (core_clk),
    .enable      (sample_valid || core_reset),
    .test_enable (test_mode),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (core_reset) begin
      decisions <= '0;
    end else begin
      decisions <= {decisions[2:0], first_decision, second_decision};
    end
  end

  always_ff @(posedge loop_clk) begin
    soft_first <= first_soft;
    base_second <= second_base;
    term_x_second <= second_term_x;
    term_y_second <= second_term_y;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= sample_valid;
    end
  end

endmodule
