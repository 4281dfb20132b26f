`timescale 1ns/1ps

module dogwood_xcheck_tb;

  import dogwood_pkg::*;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // every data input unknown, every valid low, test ports in functional mode
  logic [SCAN_CHAINS-1:0] scan_out;
  logic butterfly_valid;
  logic butterfly_block_start;
  logic [BUTTERFLY_BITS-1:0] butterfly_data;
  logic time_error_valid;
  logic [SAMPLES_BITS-1:0] time_error_data;
  logic symbols_valid;
  logic [SYMBOLS_BITS-1:0] symbols_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  dogwood_dfe dut (
    .core_clk               (core_clk),
    .cfg_clk                (cfg_clk),
    .core_rst_n             (core_rst_n),
    .cfg_rst_n              (cfg_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                ({SCAN_CHAINS{1'bx}}),
    .scan_out               (scan_out),
    .bins_valid             (1'b0),
    .bins_block_start       (1'bx),
    .bins_data              ({BINS_BITS{1'bx}}),
    .butterfly_valid        (butterfly_valid),
    .butterfly_block_start  (butterfly_block_start),
    .butterfly_data         (butterfly_data),
    .freq_error_valid       (1'b0),
    .freq_error_block_start (1'bx),
    .freq_error_data        ({BUTTERFLY_BITS{1'bx}}),
    .samples_valid          (1'b0),
    .samples_data           ({SAMPLES_BITS{1'bx}}),
    .time_error_valid       (time_error_valid),
    .time_error_data        (time_error_data),
    .symbols_valid          (symbols_valid),
    .symbols_data           (symbols_data),
    .s_axi_awvalid          (1'b0),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           ({AXI_ADDR_BITS{1'bx}}),
    .s_axi_wvalid           (1'b0),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (32'bx),
    .s_axi_wstrb            (4'bx),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (1'b0),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (1'b0),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           ({AXI_ADDR_BITS{1'bx}}),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (1'b0),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp)
  );

  // cfg_clk rises with every second core_clk edge
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // control outputs: valids, block starts, handshakes and responses
  logic [10:0] controls;
  assign controls = {butterfly_valid, butterfly_block_start, time_error_valid, symbols_valid,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid};

  int unknown_cycles = 0;
  int checked_cycles = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      checked_cycles++;
      if ($isunknown(controls) || $isunknown(s_axi_rresp)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("xcheck: unknown control output %b rresp %b at %0t", controls, s_axi_rresp, $time);
      end
    end
    $display("xcheck: %0d cycles after reset, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0)
      $error("xcheck: control outputs unknown after reset");
    $display("%0d passed, %0d failed", unknown_cycles == 0 ? 1 : 0, unknown_cycles == 0 ? 0 : 1);
    $finish;
  end

  // the check also holds during reset once the synchronizers have acted
  initial begin
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    if ($isunknown({butterfly_valid, time_error_valid, symbols_valid, s_axi_awready, s_axi_wready, s_axi_arready}))
      $display("xcheck: note, valids or readies unknown during reset at %0t", $time);
  end

endmodule
