module sram_regfile #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,

  // functional port
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,
  input  logic [63:0]             write_mask,

  // test collar
  input  logic                    bist_active,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic                    bist_write_value,
  input  logic                    bist_compare,
  input  logic                    bist_expect,
  output logic                    bist_mismatch
);

  logic                    macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic                    macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [63:0]             macro_write_data;
  logic [63:0]             macro_write_mask;
  logic                    any_one;
  logic                    any_zero;

  // input multiplexers
  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? {64{bist_write_value}} : write_data;
  assign macro_write_mask = bist_active ? {64{1'b1}} : write_mask;

  if (ADDRESS_BITS == 6) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_read_enable),
      .wen_in    (macro_write_enable),
      .raddr_in  (macro_read_address),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask),
      .rdata_out (read_data)
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_read_enable),
      .wen_in    (macro_write_enable),
      .raddr_in  (macro_read_address),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask),
      .rdata_out (read_data)
    );
  end

  // read data comparator
  assign any_one = |read_data;
  assign any_zero = ~&read_data;
  assign bist_mismatch = bist_compare & (bist_expect ? any_zero : any_one);

endmodule
