module bist_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,

  // collar controls
  output logic       active,
  output logic [6:0] address,
  output logic       read_large,
  output logic       write_large,
  output logic       compare_large,
  output logic       read_small,
  output logic       write_small,
  output logic       compare_small,
  output logic       write_value,
  output logic       expect_value,
  input  logic [5:0] mismatch,

  // status
  output logic       finish,
  output logic       done,
  output logic [5:0] pass
);

  // elements of March C-: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       gated_clk;
  logic       running_q;
  logic [2:0] element_q;
  logic [6:0] count_q;
  logic       phase_q;
  logic [5:0] fail_q;
  logic       done_q;
  logic [5:0] pass_q;

  logic       descending;
  logic       small_range;
  logic       reading;
  logic       writing;
  logic       comparing;
  logic       step_done;
  logic       element_done;
  logic [5:0] fail_next;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running_q | start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // sequence decode
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign address = descending ? ~count_q : count_q;
  assign small_range = ~address[6];
  assign reading = running_q & (element_q != 3'd0) & ~phase_q;
  assign writing = running_q & ((element_q == 3'd0) | ((element_q != LAST_ELEMENT) & phase_q));
  assign comparing = running_q & (element_q != 3'd0) & phase_q;
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign expect_value = (element_q == 3'd2) | (element_q == 3'd4);

  assign active = running_q;
  assign read_large = reading;
  assign write_large = writing;
  assign compare_large = comparing;
  assign read_small = reading & small_range;
  assign write_small = writing & small_range;
  assign compare_small = comparing & small_range;

  // every element but the first reads an address in one cycle and compares or writes it in the next
  assign step_done = (element_q == 3'd0) | phase_q;
  assign element_done = step_done & (count_q == 7'd127);
  assign finish = running_q & element_done & (element_q == LAST_ELEMENT);
  assign fail_next = fail_q | mismatch;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      count_q <= 7'd0;
      phase_q <= 1'b0;
      fail_q <= 6'd0;
      done_q <= 1'b0;
      pass_q <= 6'd0;
    end else if (!running_q) begin
      if (start) begin
        running_q <= 1'b1;
        element_q <= 3'd0;
        count_q <= 7'd0;
        phase_q <= 1'b0;
        fail_q <= 6'd0;
        done_q <= 1'b0;
        pass_q <= 6'd0;
      end
    end else begin
      fail_q <= fail_next;
      phase_q <= ~step_done;
      if (step_done) begin
        count_q <= count_q + 7'd1;
      end
      if (element_done) begin
        element_q <= element_q + 3'd1;
      end
      if (finish) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
        pass_q <= ~fail_next;
      end
    end
  end

  assign done = done_q;
  assign pass = pass_q;

endmodule
