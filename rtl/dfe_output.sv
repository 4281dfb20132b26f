module dfe_output
  import dogwood_pkg::*;
#(
  localparam int SOFT_WIDTH = SAMPLE_WIDTH + 4,
  localparam int PAIR_WIDTH = TAP_WIDTH - 3
) (
  input  logic                             core_clk,
  input  logic                             core_reset,

  // decisions and soft values
  input  logic                             soft_valid,
  input  logic [4:0][3:0]                  decisions,
  input  logic [3:0][SOFT_WIDTH-1:0]       soft_first,
  input  logic [3:0][SOFT_WIDTH-1:0]       base_second,
  input  logic [3:0][PAIR_WIDTH-1:0]       term_x_second,
  input  logic [3:0][PAIR_WIDTH-1:0]       term_y_second,

  // configuration
  input  logic [9:0]                       decision_amplitude,

  // time-domain error out
  output logic                             time_error_valid,
  output logic [SAMPLES_BITS-1:0]          time_error_data,

  // symbols out
  output logic                             symbols_valid,
  output logic [SYMBOLS_BITS-1:0]          symbols_data,

  // error_decisions[i] is d[n-i] of the beat in time_error_data
  output logic [3:0][3:0]                  error_decisions
);

  typedef logic signed [SOFT_WIDTH-1:0] soft_t;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate_error(input logic signed [SOFT_WIDTH+1:0] value);
    if (value > (2 ** (SAMPLE_WIDTH - 1)) - 1) begin
      return {1'b0, {(SAMPLE_WIDTH - 1){1'b1}}};
    end
    if (value < -(2 ** (SAMPLE_WIDTH - 1))) begin
      return {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}};
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  function automatic logic [SYMBOL_WIDTH-1:0] saturate_symbol(input logic signed [SOFT_WIDTH-2:0] value);
    if (value > (2 ** (SYMBOL_WIDTH - 1)) - 1) begin
      return {1'b0, {(SYMBOL_WIDTH - 1){1'b1}}};
    end
    if (value < -(2 ** (SYMBOL_WIDTH - 1))) begin
      return {1'b1, {(SYMBOL_WIDTH - 1){1'b0}}};
    end
    return value[SYMBOL_WIDTH-1:0];
  endfunction

  // soft value of symbol n+1
  soft_t [3:0] soft_second;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      soft_second[c] = $signed(base_second[c]) + SOFT_WIDTH'($signed(term_x_second[c])) + SOFT_WIDTH'($signed(term_y_second[c]));
    end
  end

  // decision amplitude copied beside the error registers, which leaves the
  // error one adder and a saturation behind registers
  logic [9:0] amplitude;

  always_ff @(posedge core_clk) begin
    amplitude <= decision_amplitude;
  end

  // errors and symbols
  logic [SAMPLES_BITS-1:0] error_next;
  logic [SYMBOLS_BITS-1:0] symbol_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < 4; c++) begin
        soft_t                        soft_value;
        logic                         negative;
        logic signed [SOFT_WIDTH+1:0] decided;
        logic signed [SOFT_WIDTH+1:0] error_full;
        logic signed [SOFT_WIDTH-2:0] soft_half;
        soft_value = (m == 0) ? $signed(soft_first[c]) : soft_second[c];
        negative = (m == 0) ? decisions[1][c] : decisions[0][c];
        // -A is taken as ~A with the 1 added in the error's own sum
        decided = (SOFT_WIDTH + 2)'(amplitude) ^ {(SOFT_WIDTH + 2){negative}};
        error_full = decided + (SOFT_WIDTH + 2)'(negative) - (SOFT_WIDTH + 2)'(soft_value);
        soft_half = soft_value[SOFT_WIDTH-1:1];
        error_next[4*SAMPLE_WIDTH*m + SAMPLE_WIDTH*c +: SAMPLE_WIDTH] = saturate_error(error_full);
        symbol_next[4*SYMBOL_WIDTH*m + SYMBOL_WIDTH*c +: SYMBOL_WIDTH] = saturate_symbol(soft_half);
      end
    end
  end

  // the valids take the reset ahead of the filter's own reset register, so
  // that they are low from the first edge after the reset is asserted
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      time_error_valid <= 1'b0;
      symbols_valid <= 1'b0;
    end else begin
      time_error_valid <= soft_valid;
      symbols_valid <= soft_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    time_error_data <= error_next;
    symbols_data <= symbol_next;
    error_decisions <= decisions[4:1];
  end

endmodule
