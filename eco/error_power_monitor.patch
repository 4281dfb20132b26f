diff --git a/rtl/dogwood_dfe.sv b/rtl/dogwood_dfe.sv
index 7392e66..28dc171 100644
--- a/rtl/dogwood_dfe.sv
+++ b/rtl/dogwood_dfe.sv
@@ -527,6 +527,26 @@ module dogwood_dfe
     .reg_rsp_rdata       (reg_rsp_rdata)
   );
 
+  // error power monitor on the beats as they leave the port registers
+  logic        error_power_write;
+  logic [3:0]  error_power_window;
+  logic [22:0] error_power_x;
+  logic [22:0] error_power_y;
+  logic [15:0] error_power_count;
+
+  top_error_power u_error_power (
+    .core_clk      (core_clk),
+    .core_reset    (core_reset),
+    .error_valid   (time_error_valid),
+    .error_data    (time_error_data),
+    .control_write (error_power_write),
+    .control_wdata (reg_req_wdata[3:0]),
+    .window        (error_power_window),
+    .power_x       (error_power_x),
+    .power_y       (error_power_y),
+    .window_count  (error_power_count)
+  );
+
   // top registers
   top_registers u_registers (
     .core_clk           (core_clk),
@@ -541,7 +561,12 @@ module dogwood_dfe
     .tap_q              (tap_q),
     .update_enable      (update_enable),
     .feedback_step      (feedback_step),
-    .decision_amplitude (decision_amplitude)
+    .decision_amplitude (decision_amplitude),
+    .error_power_write  (error_power_write),
+    .error_power_window (error_power_window),
+    .error_power_x      (error_power_x),
+    .error_power_y      (error_power_y),
+    .error_power_count  (error_power_count)
   );
 
 endmodule
diff --git a/rtl/top_error_power.sv b/rtl/top_error_power.sv
new file mode 100644
index 0000000..f2ba309
--- /dev/null
+++ b/rtl/top_error_power.sv
@@ -0,0 +1,148 @@
+module top_error_power
+  import dogwood_pkg::*;
+#(
+  localparam int SQUARE_WIDTH = 2 * SAMPLE_WIDTH - 1,
+  localparam int POWER_WIDTH = SQUARE_WIDTH + 2,
+  localparam int BEAT_COUNT_WIDTH = 20,
+  localparam int TOTAL_WIDTH = POWER_WIDTH + BEAT_COUNT_WIDTH
+) (
+  input  logic                        core_clk,
+  input  logic                        core_reset,
+
+  // beats as they leave the time_error port registers
+  input  logic                        error_valid,
+  input  logic [SAMPLES_BITS-1:0]     error_data,
+
+  // control register write, performed in this cycle
+  input  logic                        control_write,
+  input  logic [3:0]                  control_wdata,
+
+  // registers
+  output logic [3:0]                  window,
+  output logic [POWER_WIDTH-1:0]      power_x,
+  output logic [POWER_WIDTH-1:0]      power_y,
+  output logic [15:0]                 window_count
+);
+
+  // reset register
+  logic reset;
+
+  always_ff @(posedge core_clk) begin
+    reset <= core_reset;
+  end
+
+  // window length
+  logic [BEAT_COUNT_WIDTH-1:0] last_beat;
+
+  assign last_beat = {BEAT_COUNT_WIDTH{1'b1}} >> (4'd10 - window);
+
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      window <= 4'd0;
+    end else if (control_write) begin
+      window <= (control_wdata > 4'd10) ? 4'd10 : control_wdata;
+    end
+  end
+
+  // beat count, which marks the window's last beat as it enters the squares
+  logic [BEAT_COUNT_WIDTH-1:0] beat_count;
+  logic                        square_valid;
+  logic                        square_last;
+
+  always_ff @(posedge core_clk) begin
+    if (reset || control_write) begin
+      beat_count <= '0;
+      square_valid <= 1'b0;
+      square_last <= 1'b0;
+    end else begin
+      square_valid <= error_valid;
+      square_last <= error_valid && (beat_count == last_beat);
+      if (error_valid) begin
+        beat_count <= (beat_count + 1'b1) & last_beat;
+      end
+    end
+  end
+
+  // squares, stored without bit 1, which is 0 in every square and is put back in the sums
+  logic [7:0][SQUARE_WIDTH-2:0] squares;
+
+  always_ff @(posedge core_clk) begin
+    for (int e = 0; e < 8; e++) begin
+      logic signed [SAMPLE_WIDTH-1:0] value;
+      /* verilator lint_off UNUSEDSIGNAL */
+      logic [SQUARE_WIDTH-1:0]        square;
+      /* verilator lint_on UNUSEDSIGNAL */
+      value = error_data[SAMPLE_WIDTH*e +: SAMPLE_WIDTH];
+      square = SQUARE_WIDTH'(value * value);
+      squares[e] <= {square[SQUARE_WIDTH-1:2], square[0]};
+    end
+  end
+
+  logic [7:0][POWER_WIDTH-1:0] square_terms;
+
+  always_comb begin
+    for (int e = 0; e < 8; e++) begin
+      square_terms[e] = POWER_WIDTH'({squares[e][SQUARE_WIDTH-2:1], 1'b0, squares[e][0]});
+    end
+  end
+
+  // per polarization sums, x from fields 0 and 1 of each symbol, y from 2 and 3
+  logic                   sum_valid;
+  logic                   sum_last;
+  logic [POWER_WIDTH-1:0] sum_x;
+  logic [POWER_WIDTH-1:0] sum_y;
+
+  always_ff @(posedge core_clk) begin
+    if (reset || control_write) begin
+      sum_valid <= 1'b0;
+      sum_last <= 1'b0;
+    end else begin
+      sum_valid <= square_valid;
+      sum_last <= square_last;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    sum_x <= square_terms[0] + square_terms[1] + square_terms[4] + square_terms[5];
+    sum_y <= square_terms[2] + square_terms[3] + square_terms[6] + square_terms[7];
+  end
+
+  // accumulators and results
+  logic [TOTAL_WIDTH-1:0] total_x;
+  logic [TOTAL_WIDTH-1:0] total_y;
+  logic [TOTAL_WIDTH-1:0] accumulator_x;
+  logic [TOTAL_WIDTH-1:0] accumulator_y;
+
+  assign total_x = accumulator_x + TOTAL_WIDTH'(sum_x);
+  assign total_y = accumulator_y + TOTAL_WIDTH'(sum_y);
+
+  always_ff @(posedge core_clk) begin
+    if (reset || control_write || sum_last) begin
+      accumulator_x <= '0;
+      accumulator_y <= '0;
+    end else if (sum_valid) begin
+      accumulator_x <= total_x;
+      accumulator_y <= total_y;
+    end
+  end
+
+  // a control write in the same cycle cancels the window end
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      power_x <= '0;
+      power_y <= '0;
+    end else if (sum_last && !control_write) begin
+      power_x <= POWER_WIDTH'(total_x >> (5'd10 + 5'(window)));
+      power_y <= POWER_WIDTH'(total_y >> (5'd10 + 5'(window)));
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (reset || control_write) begin
+      window_count <= 16'd0;
+    end else if (sum_last) begin
+      window_count <= window_count + 16'd1;
+    end
+  end
+
+endmodule
diff --git a/rtl/top_registers.sv b/rtl/top_registers.sv
index f20aeaa..3841d9e 100644
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -19,7 +19,14 @@ module top_registers
   // configuration
   output logic                                         update_enable,
   output logic [3:0]                                   feedback_step,
-  output logic [9:0]                                   decision_amplitude
+  output logic [9:0]                                   decision_amplitude,
+
+  // error power monitor
+  output logic                                         error_power_write,
+  input  logic [3:0]                                   error_power_window,
+  input  logic [22:0]                                  error_power_x,
+  input  logic [22:0]                                  error_power_y,
+  input  logic [15:0]                                  error_power_count
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4446_4531;
@@ -27,6 +34,10 @@ module top_registers
   localparam logic [5:0] WORD_DFE_CONTROL = 6'h01;
   localparam logic [5:0] WORD_FEEDBACK_STEP = 6'h02;
   localparam logic [5:0] WORD_DECISION_AMPLITUDE = 6'h03;
+  localparam logic [5:0] WORD_ERROR_POWER_CONTROL = 6'h04;
+  localparam logic [5:0] WORD_ERROR_POWER_X = 6'h05;
+  localparam logic [5:0] WORD_ERROR_POWER_Y = 6'h06;
+  localparam logic [5:0] WORD_ERROR_POWER_COUNT = 6'h07;
   localparam logic [5:0] WORD_FEEDBACK_TAP = 6'h10;
   localparam int FEEDBACK_TAP_WORDS = 4 * FEEDBACK_TAPS;
 
@@ -62,6 +73,18 @@ module top_registers
       WORD_DECISION_AMPLITUDE: begin
         access_rdata[9:0] = decision_amplitude;
       end
+      WORD_ERROR_POWER_CONTROL: begin
+        access_rdata[3:0] = error_power_window;
+      end
+      WORD_ERROR_POWER_X: begin
+        access_rdata[22:0] = error_power_x;
+      end
+      WORD_ERROR_POWER_Y: begin
+        access_rdata[22:0] = error_power_y;
+      end
+      WORD_ERROR_POWER_COUNT: begin
+        access_rdata[15:0] = error_power_count;
+      end
       default: begin
         if (tap_index < 6'(FEEDBACK_TAP_WORDS)) begin
           access_rdata = {tap_q_words[tap_index[3:0]], tap_i_words[tap_index[3:0]]};
@@ -76,6 +99,7 @@ module top_registers
   logic write;
 
   assign write = access_valid && access_write;
+  assign error_power_write = write && (access_word == WORD_ERROR_POWER_CONTROL);
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
