module top_registers
  import dogwood_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_reset,

  // decoded access
  input  logic                                         access_valid,
  input  logic                                         access_write,
  input  logic [5:0]                                   access_word,
  input  logic [9:0]                                   access_wdata,
  output logic                                         access_error,
  output logic [31:0]                                  access_rdata,

  // feedback taps by path (2a + b) and tap (k - 1)
  input  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i,
  input  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q,

  // configuration
  output logic                                         update_enable,
  output logic [3:0]                                   feedback_step,
  output logic [9:0]                                   decision_amplitude
);

  localparam logic [31:0] ID_VALUE = 32'h4446_4531;
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_DFE_CONTROL = 6'h01;
  localparam logic [5:0] WORD_FEEDBACK_STEP = 6'h02;
  localparam logic [5:0] WORD_DECISION_AMPLITUDE = 6'h03;
  localparam logic [5:0] WORD_FEEDBACK_TAP = 6'h10;
  localparam int FEEDBACK_TAP_WORDS = 4 * FEEDBACK_TAPS;

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  logic [5:0]                                   tap_index;
  logic [FEEDBACK_TAP_WORDS-1:0][TAP_WIDTH-1:0] tap_i_words;
  logic [FEEDBACK_TAP_WORDS-1:0][TAP_WIDTH-1:0] tap_q_words;

  assign tap_index = access_word - WORD_FEEDBACK_TAP;
  assign tap_i_words = tap_i;
  assign tap_q_words = tap_q;

  // read
  always_comb begin
    access_error = 1'b0;
    access_rdata = '0;
    case (access_word)
      WORD_ID: begin
        access_rdata = ID_VALUE;
      end
      WORD_DFE_CONTROL: begin
        access_rdata[0] = update_enable;
      end
      WORD_FEEDBACK_STEP: begin
        access_rdata[3:0] = feedback_step;
      end
      WORD_DECISION_AMPLITUDE: begin
        access_rdata[9:0] = decision_amplitude;
      end
      default: begin
        if (tap_index < 6'(FEEDBACK_TAP_WORDS)) begin
          access_rdata = {tap_q_words[tap_index[3:0]], tap_i_words[tap_index[3:0]]};
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

  // write
  logic write;

  assign write = access_valid && access_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      update_enable <= 1'b0;
    end else if (write && (access_word == WORD_DFE_CONTROL)) begin
      update_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      feedback_step <= 4'd6;
    end else if (write && (access_word == WORD_FEEDBACK_STEP)) begin
      feedback_step <= access_wdata[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      decision_amplitude <= 10'd362;
    end else if (write && (access_word == WORD_DECISION_AMPLITUDE)) begin
      decision_amplitude <= access_wdata[9:0];
    end
  end

endmodule
