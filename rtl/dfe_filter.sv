module dfe_filter
  import dogwood_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_reset,
  input  logic                                         test_mode,

  // samples in
  input  logic                                         samples_valid,
  input  logic [SAMPLES_BITS-1:0]                      samples_data,

  // time-domain error out
  output logic                                         time_error_valid,
  output logic [SAMPLES_BITS-1:0]                      time_error_data,

  // symbols out
  output logic                                         symbols_valid,
  output logic [SYMBOLS_BITS-1:0]                      symbols_data,

  // configuration
  input  logic                                         update_enable,
  input  logic [3:0]                                   feedback_step,
  input  logic [9:0]                                   decision_amplitude,

  // feedback taps by path (2a + b) and tap (k - 1)
  output logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i,
  output logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q
);

  localparam int SOFT_WIDTH = SAMPLE_WIDTH + 4;
  localparam int PAIR_WIDTH = TAP_WIDTH - 3;

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  logic                             soft_valid;
  logic [4:0][3:0]                  decisions;
  logic [3:0][SOFT_WIDTH-1:0]       soft_first;
  logic [3:0][SOFT_WIDTH-1:0]       base_second;
  logic [3:0][PAIR_WIDTH-1:0]       term_x_second;
  logic [3:0][PAIR_WIDTH-1:0]       term_y_second;
  logic [3:0][3:0]                  error_decisions;

  dfe_loop u_loop (
    .core_clk      (core_clk),
    .core_reset    (reset),
    .test_mode     (test_mode),
    .samples_valid (samples_valid),
    .samples_data  (samples_data),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .soft_valid    (soft_valid),
    .decisions     (decisions),
    .soft_first    (soft_first),
    .base_second   (base_second),
    .term_x_second (term_x_second),
    .term_y_second (term_y_second)
  );

  dfe_output u_output (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .soft_valid         (soft_valid),
    .decisions          (decisions),
    .soft_first         (soft_first),
    .base_second        (base_second),
    .term_x_second      (term_x_second),
    .term_y_second      (term_y_second),
    .decision_amplitude (decision_amplitude),
    .time_error_valid   (time_error_valid),
    .time_error_data    (time_error_data),
    .symbols_valid      (symbols_valid),
    .symbols_data       (symbols_data),
    .error_decisions    (error_decisions)
  );

  dfe_update u_update (
    .core_clk        (core_clk),
    .core_reset      (reset),
    .test_mode       (test_mode),
    .error_valid     (time_error_valid),
    .error_data      (time_error_data),
    .error_decisions (error_decisions),
    .update_enable   (update_enable),
    .feedback_step   (feedback_step),
    .tap_i           (tap_i),
    .tap_q           (tap_q)
  );

endmodule
