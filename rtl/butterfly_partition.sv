module butterfly_partition
  import dogwood_pkg::*;
(
  // clock and synchronous reset
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic [2:0]                partition_id,

  // test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [CHAINS_PER_LEVEL-1:0] scan_in,
  output logic [CHAINS_PER_LEVEL-1:0] scan_out,

  // bins in
  input  logic                      bins_valid,
  input  logic                      bins_block_start,
  input  logic [PART_BIN_BITS-1:0]  bins_data,

  // butterfly out
  output logic                      butterfly_valid,
  output logic                      butterfly_block_start,
  output logic [PART_OUT_BITS-1:0]  butterfly_data,

  // error block in
  input  logic                      freq_error_valid,
  input  logic                      freq_error_block_start,
  input  logic [PART_OUT_BITS-1:0]  freq_error_data,

  // register bus
  input  logic                      reg_req_valid,
  input  logic                      reg_req_write,
  input  logic                      reg_req_broadcast,
  input  logic [2:0]                reg_req_target,
  input  logic [REG_ADDR_BITS-1:0]  reg_req_addr,
  input  logic [31:0]               reg_req_wdata,
  output logic                      reg_rsp_valid,
  output logic                      reg_rsp_error,
  output logic [31:0]               reg_rsp_rdata
);

  // chains stitched in the layout
  assign scan_out = '0;

  // input registers and bus decode
  logic                     rst_q;
  logic                     bins_valid_q;
  logic                     bins_start_q;
  logic [PART_BIN_BITS-1:0] bins_data_q;
  logic                     error_valid_q;
  logic                     error_start_q;
  logic [PART_OUT_BITS-1:0] error_data_q;
  logic                     request_perform_q;
  logic                     request_answer_q;
  logic                     request_write_q;
  logic [REG_ADDR_BITS-1:0] request_address_q;
  logic [31:0]              request_data_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      bins_valid_q <= 1'b0;
      bins_start_q <= 1'b0;
      error_valid_q <= 1'b0;
      error_start_q <= 1'b0;
      request_perform_q <= 1'b0;
      request_answer_q <= 1'b0;
    end else begin
      bins_valid_q <= bins_valid;
      bins_start_q <= bins_block_start;
      error_valid_q <= freq_error_valid;
      error_start_q <= freq_error_block_start;
      request_perform_q <= reg_req_valid & (reg_req_broadcast | (reg_req_target == partition_id));
      request_answer_q <= reg_req_valid & (reg_req_broadcast ? (partition_id == 3'd0) : (reg_req_target == partition_id));
    end
  end

  always_ff @(posedge core_clk) begin
    bins_data_q <= bins_data;
    error_data_q <= freq_error_data;
    request_write_q <= reg_req_write;
    request_address_q <= reg_req_addr;
    request_data_q <= reg_req_wdata;
  end

  // framing
  logic       halted;
  logic       init_busy;
  logic       bist_busy;
  logic       beat;
  logic       beat_start;
  logic [4:0] beat_slot;
  logic       update_block;
  logic       framing_error;

  assign halted = init_busy | bist_busy;

  partition_framing u_framing (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .halted           (halted),
    .bins_valid       (bins_valid_q),
    .bins_block_start (bins_start_q),
    .beat             (beat),
    .beat_start       (beat_start),
    .beat_slot        (beat_slot),
    .update_block     (update_block),
    .framing_error    (framing_error)
  );

  // memory test
  logic       bist_start;
  logic [6:0] bist_address;
  logic       bist_read_large;
  logic       bist_write_large;
  logic       bist_compare_large;
  logic       bist_read_small;
  logic       bist_write_small;
  logic       bist_compare_small;
  logic       bist_write_value;
  logic       bist_expect;
  logic [5:0] bist_mismatch;
  logic       bist_finish;
  logic       bist_done;
  logic [5:0] bist_pass;

  bist_march u_bist (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .test_mode     (test_mode),
    .start         (bist_start),
    .active        (bist_busy),
    .address       (bist_address),
    .read_large    (bist_read_large),
    .write_large   (bist_write_large),
    .compare_large (bist_compare_large),
    .read_small    (bist_read_small),
    .write_small   (bist_write_small),
    .compare_small (bist_compare_small),
    .write_value   (bist_write_value),
    .expect_value  (bist_expect),
    .mismatch      (bist_mismatch),
    .finish        (bist_finish),
    .done          (bist_done),
    .pass          (bist_pass)
  );

  // tap memory
  logic         readback_read;
  logic         readback_shadow;
  logic         readback_high;
  logic [4:0]   readback_slot;
  logic         tap_write;
  logic         tap_write_set;
  logic         tap_write_high;
  logic [4:0]   tap_write_slot;
  logic [63:0]  tap_write_data;
  logic [63:0]  tap_write_mask;
  logic         swap;
  logic         active_set;
  logic [127:0] active_word;
  logic [127:0] shadow_word;

  tap_memory u_tap_memory (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .beat             (beat),
    .beat_slot        (beat_slot),
    .readback_read    (readback_read),
    .readback_shadow  (readback_shadow),
    .readback_high    (readback_high),
    .readback_slot    (readback_slot),
    .update_write     (tap_write),
    .update_set       (tap_write_set),
    .update_high      (tap_write_high),
    .update_slot      (tap_write_slot),
    .update_data      (tap_write_data),
    .update_mask      (tap_write_mask),
    .swap             (swap),
    .initialize       (bist_finish),
    .active_set       (active_set),
    .init_busy        (init_busy),
    .active_word      (active_word),
    .shadow_word      (shadow_word),
    .bist_active      (bist_busy),
    .bist_read        (bist_read_small),
    .bist_write       (bist_write_small),
    .bist_address     (bist_address[5:0]),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare_small),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[3:0])
  );

  // butterfly datapath
  partition_butterfly u_butterfly (
    .clk                   (core_clk),
    .rst_n                 (rst_q),
    .beat                  (beat),
    .beat_start            (beat_start),
    .bins_data             (bins_data_q),
    .active_word           (active_word),
    .butterfly_valid       (butterfly_valid),
    .butterfly_block_start (butterfly_block_start),
    .butterfly_data        (butterfly_data)
  );

  // update control
  logic        update_enable;
  logic [3:0]  butterfly_step;
  logic [7:0]  error_offset;
  logic        history_write;
  logic [6:0]  history_write_address;
  logic [63:0] history_write_data;
  logic        history_read;
  logic [6:0]  history_read_address;
  logic [63:0] history_word;
  logic        error_write;
  logic [5:0]  error_write_address;
  logic [63:0] error_write_data;
  logic        error_read;
  logic [5:0]  error_read_address;
  logic [63:0] error_word;
  logic        pass_beat;
  logic [1:0]  pass_index;
  logic [3:0]  pass_step;
  logic        drop_event;
  logic        skip_event;
  logic [2:0]  cancel_events;
  logic        busy;

  update_control u_update_control (
    .clk                   (core_clk),
    .rst_n                 (rst_q),
    .test_mode             (test_mode),
    .beat                  (beat),
    .beat_start            (beat_start),
    .beat_slot             (beat_slot),
    .update_block          (update_block),
    .framing_error         (framing_error),
    .bins_data             (bins_data_q),
    .error_valid           (error_valid_q),
    .error_start           (error_start_q),
    .error_data            (error_data_q),
    .enable                (update_enable),
    .step                  (butterfly_step),
    .error_offset          (error_offset),
    .bist_start            (bist_start),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .history_write_data    (history_write_data),
    .history_read          (history_read),
    .history_read_address  (history_read_address),
    .error_write           (error_write),
    .error_write_address   (error_write_address),
    .error_write_data      (error_write_data),
    .error_read            (error_read),
    .error_read_address    (error_read_address),
    .pass_beat             (pass_beat),
    .pass_index            (pass_index),
    .pass_step             (pass_step),
    .swap                  (swap),
    .drop_event            (drop_event),
    .skip_event            (skip_event),
    .cancel_events         (cancel_events),
    .busy                  (busy)
  );

  sram_regfile #(
    .ADDRESS_BITS (7)
  ) u_history_memory (
    .clk              (core_clk),
    .read_enable      (history_read),
    .read_address     (history_read_address),
    .read_data        (history_word),
    .write_enable     (history_write),
    .write_address    (history_write_address),
    .write_data       (history_write_data),
    .write_mask       ({{(64 - PART_BIN_BITS){1'b0}}, {PART_BIN_BITS{1'b1}}}),
    .bist_active      (bist_busy),
    .bist_read        (bist_read_large),
    .bist_write       (bist_write_large),
    .bist_address     (bist_address),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare_large),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[4])
  );

  sram_regfile #(
    .ADDRESS_BITS (6)
  ) u_error_memory (
    .clk              (core_clk),
    .read_enable      (error_read),
    .read_address     (error_read_address),
    .read_data        (error_word),
    .write_enable     (error_write),
    .write_address    (error_write_address),
    .write_data       (error_write_data),
    .write_mask       ({{(64 - PART_OUT_BITS){1'b0}}, {PART_OUT_BITS{1'b1}}}),
    .bist_active      (bist_busy),
    .bist_read        (bist_read_small),
    .bist_write       (bist_write_small),
    .bist_address     (bist_address[5:0]),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare_small),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[5])
  );

  // gradient datapath
  logic update_in_flight;

  update_gradient u_update_gradient (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .test_mode    (test_mode),
    .pass_beat    (pass_beat),
    .pass_index   (pass_index),
    .pass_step    (pass_step),
    .beat_slot    (beat_slot),
    .target_set   (~active_set),
    .active_word  (active_word),
    .history_word (history_word[PART_BIN_BITS-1:0]),
    .error_word   (error_word[PART_OUT_BITS-1:0]),
    .write        (tap_write),
    .write_set    (tap_write_set),
    .write_high   (tap_write_high),
    .write_slot   (tap_write_slot),
    .write_data   (tap_write_data),
    .write_mask   (tap_write_mask),
    .in_flight    (update_in_flight)
  );

  // register slave and TAP readback
  logic        tap_request;
  logic        tap_shadow;
  logic [4:0]  tap_slot;
  logic [1:0]  tap_index;
  logic        tap_done;
  logic [31:0] tap_data;

  partition_registers u_registers (
    .clk               (core_clk),
    .rst_n             (rst_q),
    .test_mode         (test_mode),
    .request_perform   (request_perform_q),
    .request_answer    (request_answer_q),
    .request_write     (request_write_q),
    .request_address   (request_address_q),
    .request_data      (request_data_q),
    .update_enable     (update_enable),
    .butterfly_step    (butterfly_step),
    .error_offset      (error_offset),
    .bist_start        (bist_start),
    .busy              (busy),
    .init_busy         (init_busy),
    .active_set        (active_set),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .drop_event        (drop_event),
    .skip_event        (skip_event),
    .cancel_events     (cancel_events),
    .framing_event     (framing_error),
    .update_event      (swap),
    .tap_request       (tap_request),
    .tap_shadow        (tap_shadow),
    .tap_slot          (tap_slot),
    .tap_index         (tap_index),
    .tap_done          (tap_done),
    .tap_data          (tap_data),
    .response_valid    (reg_rsp_valid),
    .response_error    (reg_rsp_error),
    .response_data     (reg_rsp_rdata)
  );

  tap_readback u_tap_readback (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .halted           (halted),
    .request          (tap_request),
    .request_shadow   (tap_shadow),
    .request_slot     (tap_slot),
    .request_tap      (tap_index),
    .beat             (beat),
    .beat_slot        (beat_slot),
    .update_in_flight (update_in_flight),
    .read             (readback_read),
    .read_shadow      (readback_shadow),
    .read_high        (readback_high),
    .read_slot        (readback_slot),
    .active_word      (active_word),
    .shadow_word      (shadow_word),
    .done             (tap_done),
    .data             (tap_data)
  );

endmodule
