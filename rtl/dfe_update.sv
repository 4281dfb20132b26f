module dfe_update
  import dogwood_pkg::*;
#(
  localparam int GRADIENT_WIDTH = SAMPLE_WIDTH + 3
) (
  input  logic                                         core_clk,
  input  logic                                         core_reset,
  input  logic                                         test_mode,

  // error of symbols n and n+1, with d[n-i] in error_decisions[i]
  input  logic                                         error_valid,
  input  logic [SAMPLES_BITS-1:0]                      error_data,
  input  logic [3:0][3:0]                              error_decisions,

  // configuration
  input  logic                                         update_enable,
  input  logic [3:0]                                   feedback_step,

  // feedback taps by path (2a + b) and tap (k - 1)
  output logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i,
  output logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q
);

  typedef logic signed [GRADIENT_WIDTH-1:0] gradient_t;

  function automatic gradient_t signed_term(input logic [SAMPLE_WIDTH-1:0] value, input logic negate);
    gradient_t wide;
    wide = GRADIENT_WIDTH'($signed(value));
    return negate ? -wide : wide;
  endfunction

  function automatic logic [TAP_WIDTH-1:0] saturate_tap(input logic signed [TAP_WIDTH+3:0] value);
    if (value > (2 ** (TAP_WIDTH - 1)) - 1) begin
      return {1'b0, {(TAP_WIDTH - 1){1'b1}}};
    end
    if (value < -(2 ** (TAP_WIDTH - 1))) begin
      return {1'b1, {(TAP_WIDTH - 1){1'b0}}};
    end
    return value[TAP_WIDTH-1:0];
  endfunction

  // negated gradient of every tap: -(e[n] conj(d[n-k]) + e[n+1] conj(d[n+1-k]))
  gradient_t [3:0][FEEDBACK_TAPS-1:0] step_i_next;
  gradient_t [3:0][FEEDBACK_TAPS-1:0] step_q_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < FEEDBACK_TAPS; k++) begin
        step_i_next[p][k] = '0;
        step_q_next[p][k] = '0;
        for (int m = 0; m < 2; m++) begin
          logic [SAMPLE_WIDTH-1:0] error_i;
          logic [SAMPLE_WIDTH-1:0] error_q;
          logic                    decision_i;
          logic                    decision_q;
          error_i = error_data[4*SAMPLE_WIDTH*m + 2*SAMPLE_WIDTH*(p/2) +: SAMPLE_WIDTH];
          error_q = error_data[4*SAMPLE_WIDTH*m + 2*SAMPLE_WIDTH*(p/2) + SAMPLE_WIDTH +: SAMPLE_WIDTH];
          decision_i = error_decisions[k + 1 - m][2*(p%2)];
          decision_q = error_decisions[k + 1 - m][2*(p%2) + 1];
          step_i_next[p][k] = step_i_next[p][k] + signed_term(error_i, !decision_i) + signed_term(error_q, !decision_q);
          step_q_next[p][k] = step_q_next[p][k] + signed_term(error_q, !decision_i) + signed_term(error_i, decision_q);
        end
      end
    end
  end

  // gradient registers
  logic                               gradient_valid;
  logic                               gradient_load;
  logic                               gradient_clk;
  gradient_t [3:0][FEEDBACK_TAPS-1:0] gradient_i;
  gradient_t [3:0][FEEDBACK_TAPS-1:0] gradient_q;
  logic [3:0]                         gradient_step;

  assign gradient_load = error_valid && update_enable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= gradient_load;
    end
  end

  clock_gate u_gradient_gate (
    .clk         (core_clk),
    .enable      (gradient_load),
    .test_enable (test_mode),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_i <= step_i_next;
    gradient_q <= step_q_next;
    gradient_step <= feedback_step;
  end

  // tap registers
  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i_next;
  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q_next;
  logic                                         tap_clk;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < FEEDBACK_TAPS; k++) begin
        logic signed [GRADIENT_WIDTH+4:0] change_i;
        logic signed [GRADIENT_WIDTH+4:0] change_q;
        change_i = $signed({gradient_i[p][k], 5'b00000}) >>> gradient_step;
        change_q = $signed({gradient_q[p][k], 5'b00000}) >>> gradient_step;
        tap_i_next[p][k] = saturate_tap((TAP_WIDTH + 4)'($signed(tap_i[p][k])) + (TAP_WIDTH + 4)'(change_i));
        tap_q_next[p][k] = saturate_tap((TAP_WIDTH + 4)'($signed(tap_q[p][k])) + (TAP_WIDTH + 4)'(change_q));
      end
    end
  end

  clock_gate u_tap_gate (
    .clk         (core_clk),
    .enable      (gradient_valid || core_reset),
    .test_enable (test_mode),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (core_reset) begin
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      tap_i <= tap_i_next;
      tap_q <= tap_q_next;
    end
  end

endmodule
