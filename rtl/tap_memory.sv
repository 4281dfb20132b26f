module tap_memory (
  input  logic         clk,
  input  logic         rst_n,

  // butterfly read, one cycle ahead of the data
  input  logic         beat,
  input  logic [4:0]   beat_slot,

  // readback read of one half word
  input  logic         readback_read,
  input  logic         readback_shadow,
  input  logic         readback_high,
  input  logic [4:0]   readback_slot,

  // update write into one half of a set
  input  logic         update_write,
  input  logic         update_set,
  input  logic         update_high,
  input  logic [4:0]   update_slot,
  input  logic [63:0]  update_data,
  input  logic [63:0]  update_mask,

  // set control
  input  logic         swap,
  input  logic         initialize,
  output logic         active_set,
  output logic         init_busy,

  // read data, set-selected
  output logic [127:0] active_word,
  output logic [127:0] shadow_word,

  // test collar
  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_write_value,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [3:0]   bist_mismatch
);

  // Hxx = 1.0 in the low half and Hyy = 1.0 in the high half
  localparam logic [63:0] IDENTITY_LOW = 64'h0000_0000_0000_4000;
  localparam logic [63:0] IDENTITY_HIGH = 64'h0000_4000_0000_0000;

  logic         active_set_q;
  logic         read_set_q;
  logic         init_busy_q;
  logic [4:0]   init_slot_q;
  logic [3:0][63:0] read_data;

  // initialization and set state
  always_ff @(posedge clk) begin
    if (!rst_n || initialize) begin
      active_set_q <= 1'b0;
      init_busy_q <= 1'b1;
      init_slot_q <= 5'd0;
    end else begin
      if (swap) begin
        active_set_q <= ~active_set_q;
      end
      if (init_busy_q) begin
        init_slot_q <= init_slot_q + 5'd1;
        if (init_slot_q == 5'd31) begin
          init_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= active_set_q;
  end

  assign active_set = active_set_q;
  assign init_busy = init_busy_q;

  // macros 0 to 3: set A low, set A high, set B low, set B high
  logic [3:0]       read_enable;
  logic [3:0][4:0]  read_slot;
  logic [3:0]       write_enable;
  logic [4:0]       write_slot;
  logic [3:0][63:0] write_data;
  logic [63:0]      write_mask;

  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    localparam logic SET = 1'(macro / 2);
    localparam logic HIGH = 1'(macro % 2);

    logic is_active;

    assign is_active = active_set_q == SET;
    assign read_enable[macro] = is_active ? beat | (readback_read & ~readback_shadow & (readback_high == HIGH)) : readback_read & readback_shadow & (readback_high == HIGH);
    assign read_slot[macro] = (is_active && beat) ? beat_slot : readback_slot;
    assign write_enable[macro] = init_busy_q | (update_write & (update_set == SET) & (update_high == HIGH));
    assign write_data[macro] = init_busy_q ? (HIGH ? IDENTITY_HIGH : IDENTITY_LOW) : update_data;
  end

  assign write_slot = init_busy_q ? init_slot_q : update_slot;
  assign write_mask = init_busy_q ? {64{1'b1}} : update_mask;

  sram_regfile #(
    .ADDRESS_BITS (6)
  ) u_tap_a_low (
    .clk              (clk),
    .read_enable      (read_enable[0]),
    .read_address     ({1'b0, read_slot[0]}),
    .read_data        (read_data[0]),
    .write_enable     (write_enable[0]),
    .write_address    ({1'b0, write_slot}),
    .write_data       (write_data[0]),
    .write_mask       (write_mask),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[0])
  );

  sram_regfile #(
    .ADDRESS_BITS (6)
  ) u_tap_a_high (
    .clk              (clk),
    .read_enable      (read_enable[1]),
    .read_address     ({1'b0, read_slot[1]}),
    .read_data        (read_data[1]),
    .write_enable     (write_enable[1]),
    .write_address    ({1'b0, write_slot}),
    .write_data       (write_data[1]),
    .write_mask       (write_mask),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[1])
  );

  sram_regfile #(
    .ADDRESS_BITS (6)
  ) u_tap_b_low (
    .clk              (clk),
    .read_enable      (read_enable[2]),
    .read_address     ({1'b0, read_slot[2]}),
    .read_data        (read_data[2]),
    .write_enable     (write_enable[2]),
    .write_address    ({1'b0, write_slot}),
    .write_data       (write_data[2]),
    .write_mask       (write_mask),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[2])
  );

  sram_regfile #(
    .ADDRESS_BITS (6)
  ) u_tap_b_high (
    .clk              (clk),
    .read_enable      (read_enable[3]),
    .read_address     ({1'b0, read_slot[3]}),
    .read_data        (read_data[3]),
    .write_enable     (write_enable[3]),
    .write_address    ({1'b0, write_slot}),
    .write_data       (write_data[3]),
    .write_mask       (write_mask),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_value (bist_write_value),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[3])
  );

  // set select
  assign active_word = read_set_q ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  assign shadow_word = read_set_q ? {read_data[1], read_data[0]} : {read_data[3], read_data[2]};

endmodule
