module dogwood_dfe
  import dogwood_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      cfg_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_rst_n,

  // test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // bins in
  input  logic                      bins_valid,
  input  logic                      bins_block_start,
  input  logic [BINS_BITS-1:0]      bins_data,

  // butterfly out
  output logic                      butterfly_valid,
  output logic                      butterfly_block_start,
  output logic [BUTTERFLY_BITS-1:0] butterfly_data,

  // error block in
  input  logic                      freq_error_valid,
  input  logic                      freq_error_block_start,
  input  logic [BUTTERFLY_BITS-1:0] freq_error_data,

  // samples in
  input  logic                      samples_valid,
  input  logic [SAMPLES_BITS-1:0]   samples_data,

  // time-domain error out
  output logic                      time_error_valid,
  output logic [SAMPLES_BITS-1:0]   time_error_data,

  // symbols out
  output logic                      symbols_valid,
  output logic [SYMBOLS_BITS-1:0]   symbols_data,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

  // resets
  // core_reset reaches only each module's reset register and the stream
  // registers, because their valids must fall at the first edge
  logic core_reset;
  logic west_reset;
  logic cfg_reset;

  top_reset u_reset (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .west_reset (west_reset),
    .cfg_reset  (cfg_reset)
  );

  // partition resets
  // one register per partition so that each can sit at its reset pin, loaded
  // from the west register a cycle behind the regions
  logic [PARTITIONS-1:0] partition_rst_n;

  always_ff @(posedge core_clk) begin
    partition_rst_n <= {PARTITIONS{!west_reset}};
  end

  // bins input register
  logic                 part_bins_valid;
  logic                 part_bins_block_start;
  logic [BINS_BITS-1:0] part_bins_data;

  top_stream_register #(
    .WIDTH (BINS_BITS)
  ) u_bins_input (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .in_valid        (bins_valid),
    .in_block_start  (bins_block_start),
    .in_data         (bins_data),
    .out_valid       (part_bins_valid),
    .out_block_start (part_bins_block_start),
    .out_data        (part_bins_data)
  );

  // error block input register
  logic                      part_error_valid;
  logic                      part_error_block_start;
  logic [BUTTERFLY_BITS-1:0] part_error_data;

  top_stream_register #(
    .WIDTH (BUTTERFLY_BITS)
  ) u_error_input (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .in_valid        (freq_error_valid),
    .in_block_start  (freq_error_block_start),
    .in_data         (freq_error_data),
    .out_valid       (part_error_valid),
    .out_block_start (part_error_block_start),
    .out_data        (part_error_data)
  );

  // register bus
  logic                        reg_req_valid;
  logic                        reg_req_write;
  logic                        reg_req_broadcast;
  logic [2:0]                  reg_req_target;
  logic [REG_ADDR_BITS-1:0]    reg_req_addr;
  logic [31:0]                 reg_req_wdata;
  logic [PARTITIONS-1:0]       reg_rsp_valid;
  logic [PARTITIONS-1:0]       reg_rsp_error;
  logic [PARTITIONS-1:0][31:0] reg_rsp_rdata;

  // partitions, bin 8s + p in partition p, framing taken from partition 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0]     part_butterfly_valid;
  logic [PARTITIONS-1:0]     part_butterfly_block_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUTTERFLY_BITS-1:0] part_butterfly_data;

  butterfly_partition u_partition_0 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[0]),
    .partition_id           (3'd0),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[0*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[0]),
    .butterfly_block_start  (part_butterfly_block_start[0]),
    .butterfly_data         (part_butterfly_data[0*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[0*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[0]),
    .reg_rsp_error          (reg_rsp_error[0]),
    .reg_rsp_rdata          (reg_rsp_rdata[0])
  );

  butterfly_partition u_partition_1 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[1]),
    .partition_id           (3'd1),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[1*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[1]),
    .butterfly_block_start  (part_butterfly_block_start[1]),
    .butterfly_data         (part_butterfly_data[1*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[1*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[1]),
    .reg_rsp_error          (reg_rsp_error[1]),
    .reg_rsp_rdata          (reg_rsp_rdata[1])
  );

  butterfly_partition u_partition_2 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[2]),
    .partition_id           (3'd2),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[2*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[2]),
    .butterfly_block_start  (part_butterfly_block_start[2]),
    .butterfly_data         (part_butterfly_data[2*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[2*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[2]),
    .reg_rsp_error          (reg_rsp_error[2]),
    .reg_rsp_rdata          (reg_rsp_rdata[2])
  );

  butterfly_partition u_partition_3 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[3]),
    .partition_id           (3'd3),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[19:16]),
    .scan_out               (scan_out[19:16]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[3*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[3]),
    .butterfly_block_start  (part_butterfly_block_start[3]),
    .butterfly_data         (part_butterfly_data[3*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[3*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[3]),
    .reg_rsp_error          (reg_rsp_error[3]),
    .reg_rsp_rdata          (reg_rsp_rdata[3])
  );

  butterfly_partition u_partition_4 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[4]),
    .partition_id           (3'd4),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[23:20]),
    .scan_out               (scan_out[23:20]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[4*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[4]),
    .butterfly_block_start  (part_butterfly_block_start[4]),
    .butterfly_data         (part_butterfly_data[4*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[4*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[4]),
    .reg_rsp_error          (reg_rsp_error[4]),
    .reg_rsp_rdata          (reg_rsp_rdata[4])
  );

  butterfly_partition u_partition_5 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[5]),
    .partition_id           (3'd5),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[27:24]),
    .scan_out               (scan_out[27:24]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[5*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[5]),
    .butterfly_block_start  (part_butterfly_block_start[5]),
    .butterfly_data         (part_butterfly_data[5*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[5*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[5]),
    .reg_rsp_error          (reg_rsp_error[5]),
    .reg_rsp_rdata          (reg_rsp_rdata[5])
  );

  butterfly_partition u_partition_6 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[6]),
    .partition_id           (3'd6),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[31:28]),
    .scan_out               (scan_out[31:28]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[6*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[6]),
    .butterfly_block_start  (part_butterfly_block_start[6]),
    .butterfly_data         (part_butterfly_data[6*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[6*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[6]),
    .reg_rsp_error          (reg_rsp_error[6]),
    .reg_rsp_rdata          (reg_rsp_rdata[6])
  );

  butterfly_partition u_partition_7 (
    .core_clk               (core_clk),
    .rst_n                  (partition_rst_n[7]),
    .partition_id           (3'd7),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[35:32]),
    .scan_out               (scan_out[35:32]),
    .bins_valid             (part_bins_valid),
    .bins_block_start       (part_bins_block_start),
    .bins_data              (part_bins_data[7*PART_BIN_BITS +: PART_BIN_BITS]),
    .butterfly_valid        (part_butterfly_valid[7]),
    .butterfly_block_start  (part_butterfly_block_start[7]),
    .butterfly_data         (part_butterfly_data[7*PART_OUT_BITS +: PART_OUT_BITS]),
    .freq_error_valid       (part_error_valid),
    .freq_error_block_start (part_error_block_start),
    .freq_error_data        (part_error_data[7*PART_OUT_BITS +: PART_OUT_BITS]),
    .reg_req_valid          (reg_req_valid),
    .reg_req_write          (reg_req_write),
    .reg_req_broadcast      (reg_req_broadcast),
    .reg_req_target         (reg_req_target),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid[7]),
    .reg_rsp_error          (reg_rsp_error[7]),
    .reg_rsp_rdata          (reg_rsp_rdata[7])
  );

  // own chains stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHAINS_PER_LEVEL-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[CHAINS_PER_LEVEL-1:0];
  assign scan_out[CHAINS_PER_LEVEL-1:0] = '0;

  // butterfly output register, framed by partition 0
  top_stream_register #(
    .WIDTH (BUTTERFLY_BITS)
  ) u_butterfly_output (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .in_valid        (part_butterfly_valid[0]),
    .in_block_start  (part_butterfly_block_start[0]),
    .in_data         (part_butterfly_data),
    .out_valid       (butterfly_valid),
    .out_block_start (butterfly_block_start),
    .out_data        (butterfly_data)
  );

  // decision-feedback filter
  logic                                         update_enable;
  logic [3:0]                                   feedback_step;
  logic [9:0]                                   decision_amplitude;
  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_i;
  logic [3:0][FEEDBACK_TAPS-1:0][TAP_WIDTH-1:0] tap_q;

  dfe_filter u_dfe (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .test_mode          (test_mode),
    .samples_valid      (samples_valid),
    .samples_data       (samples_data),
    .time_error_valid   (time_error_valid),
    .time_error_data    (time_error_data),
    .symbols_valid      (symbols_valid),
    .symbols_data       (symbols_data),
    .update_enable      (update_enable),
    .feedback_step      (feedback_step),
    .decision_amplitude (decision_amplitude),
    .tap_i              (tap_i),
    .tap_q              (tap_q)
  );

  // AXI4-Lite slave on cfg_clk, which ignores the low two address bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] awaddr_byte;
  logic [1:0] araddr_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  assign awaddr_byte = s_axi_awaddr[1:0];
  assign araddr_byte = s_axi_araddr[1:0];

  logic                     request;
  logic [3:0]               request_tag;
  logic                     request_write;
  logic [AXI_ADDR_BITS-1:2] request_word;
  logic [31:0]              request_wdata;
  logic                     request_strobe_full;
  logic                     acknowledge;
  logic [3:0]               acknowledge_tag;
  logic                     core_busy;
  logic                     response_valid;
  logic                     response_error;
  logic [31:0]              response_rdata;

  axi_slave u_axi (
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .test_mode           (test_mode),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr[AXI_ADDR_BITS-1:2]),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr[AXI_ADDR_BITS-1:2]),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .core_reset          (west_reset),
    .core_busy           (core_busy),
    .request             (request),
    .request_tag         (request_tag),
    .request_write       (request_write),
    .request_word        (request_word),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .acknowledge_tag     (acknowledge_tag),
    .acknowledge_error   (response_error),
    .acknowledge_rdata   (response_rdata)
  );

  // core side of the crossing
  logic                     command_valid;
  logic                     command_write;
  logic [AXI_ADDR_BITS-1:2] command_word;
  logic [31:0]              command_wdata;
  logic                     command_strobe_full;

  cdc_handshake_core u_handshake (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .request             (request),
    .request_tag         (request_tag),
    .request_write       (request_write),
    .request_word        (request_word),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_word        (command_word),
    .command_wdata       (command_wdata),
    .command_strobe_full (command_strobe_full),
    .response_valid      (response_valid),
    .acknowledge         (acknowledge),
    .acknowledge_tag     (acknowledge_tag),
    .busy                (core_busy)
  );

  // decoder and register bus master
  logic        top_access;
  logic        top_error;
  logic [31:0] top_rdata;

  regbus_master u_master (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_word        (command_word),
    .command_wdata       (command_wdata),
    .command_strobe_full (command_strobe_full),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .top_access          (top_access),
    .top_error           (top_error),
    .top_rdata           (top_rdata),
    .reg_req_valid       (reg_req_valid),
    .reg_req_write       (reg_req_write),
    .reg_req_broadcast   (reg_req_broadcast),
    .reg_req_target      (reg_req_target),
    .reg_req_addr        (reg_req_addr),
    .reg_req_wdata       (reg_req_wdata),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_error       (reg_rsp_error),
    .reg_rsp_rdata       (reg_rsp_rdata)
  );

  // top registers
  top_registers u_registers (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .access_valid       (top_access),
    .access_write       (reg_req_write),
    .access_word        (reg_req_addr[7:2]),
    .access_wdata       (reg_req_wdata[9:0]),
    .access_error       (top_error),
    .access_rdata       (top_rdata),
    .tap_i              (tap_i),
    .tap_q              (tap_q),
    .update_enable      (update_enable),
    .feedback_step      (feedback_step),
    .decision_amplitude (decision_amplitude)
  );

endmodule
