package dogwood_tb_pkg;

  // register map
  localparam logic [15:0] BROADCAST_BASE = 16'h7000;
  localparam logic [15:0] PARTITION_BASE = 16'h8000;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] DFE_CONTROL = 16'h0004;
  localparam logic [15:0] FEEDBACK_STEP = 16'h0008;
  localparam logic [15:0] DECISION_AMPLITUDE = 16'h000c;
  localparam logic [15:0] FEEDBACK_TAP = 16'h0040;

  localparam logic [11:0] UPDATE_CONTROL = 12'h000;
  localparam logic [11:0] BUTTERFLY_STEP = 12'h004;
  localparam logic [11:0] ERROR_OFFSET = 12'h008;
  localparam logic [11:0] UPDATE_STATUS = 12'h00c;
  localparam logic [11:0] DROP_COUNT = 12'h010;
  localparam logic [11:0] SKIP_COUNT = 12'h014;
  localparam logic [11:0] CANCEL_COUNT = 12'h018;
  localparam logic [11:0] FRAMING_COUNT = 12'h01c;
  localparam logic [11:0] UPDATE_COUNT = 12'h020;
  localparam logic [11:0] BIST_CONTROL = 12'h024;
  localparam logic [11:0] BIST_STATUS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h44464531;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // initialized taps, 1.0 and 0 with 14 fractional bits
  localparam logic [31:0] TAP_ONE = 32'h0000_4000;
  localparam logic [31:0] TAP_ZERO = 32'h0000_0000;

  function automatic logic [15:0] partition_address(input int partition, input logic [11:0] offset);
    return PARTITION_BASE + 16'(partition) * 16'h1000 + 16'(offset);
  endfunction

  function automatic logic [15:0] broadcast_address(input logic [11:0] offset);
    return BROADCAST_BASE + 16'(offset);
  endfunction

  function automatic logic [11:0] tap_offset(input int shadow, input int slot, input int tap);
    return 12'h800 | (12'(shadow) << 9) | (12'(slot) << 4) | (12'(tap) << 2);
  endfunction

  function automatic logic [15:0] tap_address(input int partition, input int shadow, input int slot, input int tap);
    return partition_address(partition, tap_offset(shadow, slot, tap));
  endfunction

  // fixed-point helpers
  function automatic longint field(input logic [63:0] bits, input int lsb, input int width);
    longint value;
    value = longint'((bits >> lsb) & ((64'd1 << width) - 64'd1));
    if (value >= (longint'(1) <<< (width - 1))) value = value - (longint'(1) <<< width);
    return value;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic logic [63:0] pack(input longint value, input int width);
    return 64'(value) & ((64'd1 << width) - 64'd1);
  endfunction

  // tap rounded for the multiply, 10 bits with 8 fractional bits
  function automatic longint tap_use(input longint tap);
    return saturate((tap + 32) >>> 6, 10);
  endfunction

  // one bin of the butterfly: x is {Xy Q, Xy I, Xx Q, Xx I}, taps are {Q, I}
  function automatic logic [43:0] butterfly_bin(input logic [39:0] x, input logic [31:0] hxx, input logic [31:0] hxy,
                                                input logic [31:0] hyx, input logic [31:0] hyy);
    /* verilator no_inline_task */
    longint xx_i;
    longint xx_q;
    longint xy_i;
    longint xy_q;
    longint h_i [4];
    longint h_q [4];
    longint yx_i;
    longint yx_q;
    longint yy_i;
    longint yy_q;
    logic [31:0] taps [4];
    logic [43:0] result;

    xx_i = field(64'(x), 0, 10);
    xx_q = field(64'(x), 10, 10);
    xy_i = field(64'(x), 20, 10);
    xy_q = field(64'(x), 30, 10);
    taps[0] = hxx;
    taps[1] = hxy;
    taps[2] = hyx;
    taps[3] = hyy;
    for (int k = 0; k < 4; k++) begin
      h_i[k] = tap_use(field(64'(taps[k]), 0, 16));
      h_q[k] = tap_use(field(64'(taps[k]), 16, 16));
    end

    yx_i = h_i[0] * xx_i - h_q[0] * xx_q + h_i[1] * xy_i - h_q[1] * xy_q;
    yx_q = h_i[0] * xx_q + h_q[0] * xx_i + h_i[1] * xy_q + h_q[1] * xy_i;
    yy_i = h_i[2] * xx_i - h_q[2] * xx_q + h_i[3] * xy_i - h_q[3] * xy_q;
    yy_q = h_i[2] * xx_q + h_q[2] * xx_i + h_i[3] * xy_q + h_q[3] * xy_i;

    result[10:0] = 11'(pack(saturate((yx_i + 128) >>> 8, 11), 11));
    result[21:11] = 11'(pack(saturate((yx_q + 128) >>> 8, 11), 11));
    result[32:22] = 11'(pack(saturate((yy_i + 128) >>> 8, 11), 11));
    result[43:33] = 11'(pack(saturate((yy_q + 128) >>> 8, 11), 11));
    return result;
  endfunction

  // one tap after its gradient step: tap 0 Hxx, 1 Hxy, 2 Hyx, 3 Hyy
  function automatic logic [31:0] tap_step(input logic [31:0] tap, input logic [39:0] x, input logic [43:0] error,
                                           input int index, input int step);
    /* verilator no_inline_task */
    longint x_i;
    longint x_q;
    longint e_i;
    longint e_q;
    longint p_i;
    longint p_q;
    longint h_i;
    longint h_q;
    int x_lsb;
    int e_lsb;

    x_lsb = (index == 0 || index == 2) ? 0 : 20;
    e_lsb = (index < 2) ? 0 : 22;
    x_i = field(64'(x), x_lsb, 10);
    x_q = field(64'(x), x_lsb + 10, 10);
    e_i = field(64'(error), e_lsb, 11);
    e_q = field(64'(error), e_lsb + 11, 11);

    // conj(X) E
    p_i = x_i * e_i + x_q * e_q;
    p_q = x_i * e_q - x_q * e_i;

    h_i = saturate(field(64'(tap), 0, 16) + (p_i >>> (4 + step)), 16);
    h_q = saturate(field(64'(tap), 16, 16) + (p_q >>> (4 + step)), 16);
    return {16'(pack(h_q, 16)), 16'(pack(h_i, 16))};
  endfunction

  // decision-feedback outputs of one symbol with all feedback taps at 0
  function automatic logic [43:0] error_without_feedback(input logic [43:0] z, input int amplitude);
    /* verilator no_inline_task */
    logic [43:0] result;
    longint y;
    longint decision;
    for (int c = 0; c < 4; c++) begin
      y = field(64'(z), 11 * c, 11);
      decision = (y >= 0) ? longint'(amplitude) : -longint'(amplitude);
      result[11*c+:11] = 11'(pack(saturate(decision - y, 11), 11));
    end
    return result;
  endfunction

  function automatic logic [39:0] symbol_without_feedback(input logic [43:0] z);
    /* verilator no_inline_task */
    logic [39:0] result;
    for (int c = 0; c < 4; c++) begin
      result[10*c+:10] = 10'(pack(saturate(field(64'(z), 11 * c, 11) >>> 1, 10), 10));
    end
    return result;
  endfunction

endpackage
