`timescale 1ns/1ps

module dogwood_tb;

  import dogwood_tb_pkg::*;

  localparam int RING = 512;
  localparam int MAX_LINES = 16384;
  localparam int REPORT_LIMIT = 20;

  localparam int SEL_FREE = 0;
  localparam int SEL_WAITING = 1;
  localparam int SEL_RECEIVING = 2;
  localparam int SEL_READY = 3;
  localparam int SEL_PASSES = 4;

  // clocks, resets and test ports
  real period_ns;
  real half_period;
  real quarter_period;
  bit clock_running = 0;
  longint cycle;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  // streams
  logic bins_valid;
  logic bins_block_start;
  logic [319:0] bins_data;
  logic freq_error_valid;
  logic freq_error_block_start;
  logic [351:0] freq_error_data;
  logic samples_valid;
  logic [87:0] samples_data;
  wire butterfly_valid;
  wire butterfly_block_start;
  wire [351:0] butterfly_data;
  wire time_error_valid;
  wire [87:0] time_error_data;
  wire symbols_valid;
  wire [79:0] symbols_data;

  // axi4-lite master
  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  wire axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready;

  dogwood_dfe dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .bins_valid(bins_valid),
    .bins_block_start(bins_block_start),
    .bins_data(bins_data),
    .butterfly_valid(butterfly_valid),
    .butterfly_block_start(butterfly_block_start),
    .butterfly_data(butterfly_data),
    .freq_error_valid(freq_error_valid),
    .freq_error_block_start(freq_error_block_start),
    .freq_error_data(freq_error_data),
    .samples_valid(samples_valid),
    .samples_data(samples_data),
    .time_error_valid(time_error_valid),
    .time_error_data(time_error_data),
    .symbols_valid(symbols_valid),
    .symbols_data(symbols_data),
    .s_axi_awaddr(axi_awaddr),
    .s_axi_awvalid(axi_awvalid),
    .s_axi_awready(axi_awready),
    .s_axi_wdata(axi_wdata),
    .s_axi_wstrb(axi_wstrb),
    .s_axi_wvalid(axi_wvalid),
    .s_axi_wready(axi_wready),
    .s_axi_bresp(axi_bresp),
    .s_axi_bvalid(axi_bvalid),
    .s_axi_bready(axi_bready),
    .s_axi_araddr(axi_araddr),
    .s_axi_arvalid(axi_arvalid),
    .s_axi_arready(axi_arready),
    .s_axi_rdata(axi_rdata),
    .s_axi_rresp(axi_rresp),
    .s_axi_rvalid(axi_rvalid),
    .s_axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int failures;
  longint watchdog_cycles;
  bit checks_on = 0;
  bit streams_on = 0;
  bit setup_done = 0;
  bit vector_mode;
  int gradient_multipliers;
  int passes_per_update;
  int update_interval;

  string last_failure;

  function automatic void fail(input string message);
    failures++;
    last_failure = $sformatf("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures <= REPORT_LIMIT) $display("%s", last_failure);
  endfunction

  // a scenario that the bench itself set up wrongly, so the expectation would be ambiguous
  function automatic void stimulus_fail(input string message);
    fail({"stimulus timing: ", message});
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      if (failures > REPORT_LIMIT) $display("%s", last_failure);
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
      $error("testbench run %s failed", test_name);
    end
    $finish;
  endtask

  // clocks: cfg_clk is core_clk divided by 2, rising edges together
  initial begin
    wait (clock_running);
    forever begin
      #(half_period);
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // cfg_clk phases seen from the core_clk falling edge
  task automatic to_drive_point();
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic to_sample_point();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [351:0] random_wide();
    logic [351:0] value;
    for (int i = 0; i < 11; i++) value[32*i+:32] = $urandom;
    return value;
  endfunction

  function automatic logic [351:0] random_error_block();
    logic [351:0] value;
    int sample;
    for (int i = 0; i < 32; i++) begin
      sample = int'($urandom % 512) - 256;
      value[11*i+:11] = 11'(sample);
    end
    return value;
  endfunction

  // reference of the butterfly, the update and the counters, at the ports

  logic [31:0] tap_word [2][8][32][4];
  int active_set;
  bit m_accepting;
  bit m_armed;
  bit m_in_reset;
  bit m_bist;
  longint m_window_end;
  int m_block;
  int m_beat;
  int m_drop;
  int m_skip;
  int m_cancel;
  int m_updates;
  int sel_state [4];
  int sel_block [4];
  longint sel_butterfly [4];
  longint sel_ready [4];
  int sel_error_slot [4];
  int sel_count [4];
  bit error_slot_used [2];
  logic [39:0] history [4][32][8];
  logic [43:0] error_memory [2][32][8];
  int collecting;
  int receiving;
  int pass_slot;
  int pass_index;
  int pass_step;
  longint last_enable_event;
  longint last_pass_start;
  longint last_error_start;
  longint last_swap;
  int stale_while_waiting;

  // register copies
  int reg_enable [8];
  int reg_step [8];
  int reg_offset [8];
  int reg_dfe_control;
  int reg_feedback_step;
  int reg_amplitude;
  logic [31:0] reg_bist_status [8];

  // expected outputs by cycle
  logic exp_butterfly_valid [RING];
  logic exp_butterfly_start [RING];
  logic [351:0] exp_butterfly_data [RING];
  logic exp_dfe_valid [RING];
  logic [87:0] exp_time_error [RING];
  logic [79:0] exp_symbols [RING];
  bit exp_dfe_free [RING];

  // error beats the neighbor owes, by the cycle in which it returns them
  logic neighbor_valid [RING];
  logic neighbor_start [RING];
  int neighbor_epoch [RING];
  int epoch;
  int neighbor_offset;
  int beat_at [RING];
  int neighbor_block [RING];
  int neighbor_slot [RING];
  int cut_block = -1;
  bit cut_next;

  function automatic void model_initial_taps();
    for (int set = 0; set < 2; set++)
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 32; s++) begin
          tap_word[set][p][s][0] = TAP_ONE;
          tap_word[set][p][s][1] = TAP_ZERO;
          tap_word[set][p][s][2] = TAP_ZERO;
          tap_word[set][p][s][3] = TAP_ONE;
        end
    active_set = 0;
  endfunction

  function automatic void model_clear_updates();
    for (int h = 0; h < 4; h++) begin
      sel_state[h] = SEL_FREE;
      sel_error_slot[h] = -1;
      sel_count[h] = 0;
    end
    error_slot_used[0] = 0;
    error_slot_used[1] = 0;
    collecting = -1;
    receiving = -1;
    pass_slot = -1;
    pass_index = 0;
  endfunction

  function automatic void model_reset_state();
    model_initial_taps();
    model_clear_updates();
    m_accepting = 0;
    m_armed = 0;
    m_bist = 0;
    m_block = -1;
    m_beat = 0;
    m_drop = 0;
    m_skip = 0;
    m_cancel = 0;
    m_updates = 0;
    last_enable_event = -1000;
    last_pass_start = -1000;
    last_error_start = -1000;
    last_swap = -1000;
    for (int p = 0; p < 8; p++) begin
      reg_enable[p] = 0;
      reg_step[p] = 4;
      reg_offset[p] = 64;
      reg_bist_status[p] = 32'h0;
    end
    reg_dfe_control = 0;
    reg_feedback_step = 6;
    reg_amplitude = 362;
  endfunction

  function automatic void clear_rings();
    for (int i = 0; i < RING; i++) begin
      exp_butterfly_valid[i] = 0;
      exp_butterfly_start[i] = 0;
      exp_butterfly_data[i] = '0;
      exp_dfe_valid[i] = 0;
      exp_time_error[i] = '0;
      exp_symbols[i] = '0;
      exp_dfe_free[i] = 0;
      neighbor_valid[i] = 0;
      neighbor_start[i] = 0;
      neighbor_epoch[i] = 0;
      beat_at[i] = -1;
    end
  endfunction

  function automatic bit model_busy();
    for (int h = 0; h < 4; h++) if (sel_state[h] != SEL_FREE) return 1;
    return 0;
  endfunction

  function automatic void release_selection(input int h);
    if (sel_error_slot[h] >= 0) error_slot_used[sel_error_slot[h]] = 0;
    sel_error_slot[h] = -1;
    sel_state[h] = SEL_FREE;
    if (collecting == h) collecting = -1;
    if (receiving == h) receiving = -1;
  endfunction

  function automatic void cancel_selection(input int h);
    m_cancel++;
    release_selection(h);
  endfunction

  function automatic void model_block_boundary(input longint t);
    int best;
    int slot;

    // next update
    if (pass_slot < 0) begin
      best = -1;
      for (int h = 0; h < 4; h++)
        if (sel_state[h] == SEL_READY && sel_ready[h] <= t && (best < 0 || sel_ready[h] < sel_ready[best])) best = h;
      if (best >= 0) begin
        pass_slot = best;
        pass_index = 0;
        pass_step = reg_step[0];
        sel_state[best] = SEL_PASSES;
        last_pass_start = t;
        last_enable_event = t;
      end
    end

    // selection
    collecting = -1;
    if (m_block % update_interval == 0) begin
      last_enable_event = t;
      if (reg_enable[0] != 0) begin
        slot = -1;
        for (int h = 3; h >= 0; h--) if (sel_state[h] == SEL_FREE) slot = h;
        if (slot >= 0) begin
          sel_state[slot] = SEL_WAITING;
          sel_block[slot] = m_block;
          sel_butterfly[slot] = t + 8;
          sel_error_slot[slot] = -1;
          collecting = slot;
        end else begin
          m_skip++;
        end
      end
    end
  endfunction

  function automatic void model_bins(input longint t, input logic valid, input logic start, input logic [319:0] data);
    int ahead;
    int slot;
    int tap;
    logic [351:0] result;

    ahead = int'((t + 8) % RING);
    exp_butterfly_valid[ahead] = 0;
    exp_butterfly_start[ahead] = 0;
    exp_butterfly_data[ahead] = '0;
    beat_at[int'(t % RING)] = -1;
    if (m_in_reset || m_bist || valid !== 1'b1) return;
    if (!m_accepting) begin
      if (start === 1'b1 && m_armed) begin
        m_accepting = 1;
        m_block = -1;
        m_beat = 32;
      end else begin
        return;
      end
    end

    if (start === 1'b1) begin
      if (m_beat != 32) stimulus_fail("early block start in a bench-made stream");
      m_block++;
      m_beat = 0;
      model_block_boundary(t);
    end else if (m_beat == 32) begin
      stimulus_fail("missing block start in a bench-made stream");
      return;
    end

    slot = m_beat;
    beat_at[int'(t % RING)] = slot;
    for (int p = 0; p < 8; p++) begin
      result[44*p+:44] = butterfly_bin(data[40*p+:40], tap_word[active_set][p][slot][0], tap_word[active_set][p][slot][1],
                                       tap_word[active_set][p][slot][2], tap_word[active_set][p][slot][3]);
      if (collecting >= 0) history[collecting][slot][p] = data[40*p+:40];
      if (pass_slot >= 0) begin
        for (int j = 0; j < gradient_multipliers; j++) begin
          tap = pass_index * gradient_multipliers + j;
          tap_word[active_set ^ 1][p][slot][tap] = tap_step(tap_word[active_set][p][slot][tap], history[pass_slot][slot][p],
                                                            error_memory[sel_error_slot[pass_slot]][slot][p], tap, pass_step);
        end
      end
    end
    exp_butterfly_valid[ahead] = 1;
    exp_butterfly_start[ahead] = start;
    exp_butterfly_data[ahead] = result;
    neighbor_valid[int'((t + 8 + neighbor_offset) % RING)] = 1;
    neighbor_start[int'((t + 8 + neighbor_offset) % RING)] = start;
    neighbor_epoch[int'((t + 8 + neighbor_offset) % RING)] = epoch;
    neighbor_block[int'((t + 8 + neighbor_offset) % RING)] = m_block;
    neighbor_slot[int'((t + 8 + neighbor_offset) % RING)] = slot;
    m_beat++;

    // the sets swap right after beat 31 of the last pass
    if (m_beat == 32) begin
      collecting = -1;
      if (pass_slot >= 0) begin
        if (pass_index == passes_per_update - 1) begin
          active_set ^= 1;
          m_updates++;
          last_swap = t;
          release_selection(pass_slot);
          pass_slot = -1;
        end else begin
          pass_index++;
        end
      end
    end
  endfunction

  function automatic void model_error(input longint t, input logic valid, input logic start, input logic [351:0] data);
    int match;
    int slot;

    if (m_in_reset || m_bist) begin
      if (valid === 1'b1 && start === 1'b1) stimulus_fail("error block starts while the core is in reset or memory test");
      return;
    end

    if (valid === 1'b1 && start === 1'b1) begin
      last_error_start = t;
      if (receiving >= 0) cancel_selection(receiving);
      match = -1;
      for (int h = 0; h < 4; h++) if (sel_state[h] == SEL_WAITING && t - sel_butterfly[h] == reg_offset[0]) match = h;
      if (match >= 0) begin
        last_enable_event = t;
        slot = -1;
        for (int e = 1; e >= 0; e--) if (!error_slot_used[e]) slot = e;
        if (slot >= 0) begin
          error_slot_used[slot] = 1;
          sel_error_slot[match] = slot;
          sel_state[match] = SEL_RECEIVING;
          sel_count[match] = 0;
          receiving = match;
        end else begin
          cancel_selection(match);
          m_drop++;
        end
      end else begin
        m_drop++;
        if (neighbor_epoch[int'(t % RING)] != epoch && model_busy()) stale_while_waiting++;
      end
    end

    // an error block that did not start on time
    for (int h = 0; h < 4; h++) if (sel_state[h] == SEL_WAITING && t >= sel_butterfly[h] + reg_offset[0]) cancel_selection(h);

    if (valid === 1'b1 && receiving >= 0) begin
      for (int p = 0; p < 8; p++) error_memory[sel_error_slot[receiving]][sel_count[receiving]][p] = data[44*p+:44];
      sel_count[receiving]++;
      if (sel_count[receiving] == 32) begin
        sel_state[receiving] = SEL_READY;
        sel_ready[receiving] = t + 2;
        receiving = -1;
      end
    end
  endfunction

  function automatic void model_samples(input longint t, input logic valid, input logic [87:0] data);
    int ahead;
    ahead = int'((t + 3) % RING);
    exp_dfe_valid[ahead] = 0;
    exp_time_error[ahead] = '0;
    exp_symbols[ahead] = '0;
    exp_dfe_free[ahead] = m_in_reset;
    if (m_in_reset || valid !== 1'b1) return;
    exp_dfe_valid[ahead] = 1;
    for (int m = 0; m < 2; m++) begin
      exp_time_error[ahead][44*m+:44] = error_without_feedback(data[44*m+:44], reg_amplitude);
      exp_symbols[ahead][40*m+:40] = symbol_without_feedback(data[44*m+:44]);
    end
  endfunction

  // register writes as the reference applies them, when the write response has arrived
  function automatic void model_write(input logic [15:0] address, input logic [31:0] data, input longint accepted);
    logic [15:0] word;
    int first;
    int last;
    logic [11:0] offset;

    word = address & 16'hfffc;
    if (word < 16'h0100) begin
      case (word)
        DFE_CONTROL: reg_dfe_control = int'(data[0]);
        FEEDBACK_STEP: reg_feedback_step = int'(data[3:0]);
        DECISION_AMPLITUDE: reg_amplitude = int'(data[9:0]);
        default: ;
      endcase
      return;
    end
    if (word < BROADCAST_BASE) return;
    if (word < PARTITION_BASE) begin
      first = 0;
      last = 7;
    end else begin
      first = int'((word - PARTITION_BASE) >> 12);
      last = first;
    end
    offset = word[11:0];
    case (offset)
      UPDATE_CONTROL: begin
        if (last_enable_event >= accepted) stimulus_fail("an enable write overlaps a selection, a pairing or a pass start");
        for (int p = first; p <= last; p++) reg_enable[p] = int'(data[0]);
        if (first == 0 && data[0] == 1'b0) begin
          for (int h = 0; h < 4; h++)
            if (sel_state[h] == SEL_WAITING || sel_state[h] == SEL_RECEIVING || sel_state[h] == SEL_READY) cancel_selection(h);
        end
      end
      BUTTERFLY_STEP: begin
        if (last_pass_start >= accepted) stimulus_fail("a step write overlaps a pass start");
        for (int p = first; p <= last; p++) reg_step[p] = int'(data[3:0]);
      end
      ERROR_OFFSET: begin
        if (last_error_start >= accepted && model_busy()) stimulus_fail("an offset write overlaps an error block start");
        for (int p = first; p <= last; p++) reg_offset[p] = int'(data[7:0]);
      end
      BIST_CONTROL: begin
        if (data[0] == 1'b1 && !m_bist) begin
          model_clear_updates();
          model_initial_taps();
          m_accepting = 0;
          m_armed = 0;
          m_bist = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // expected response and data of a read, from the reference
  function automatic logic [33:0] expected_read(input logic [15:0] address);
    logic [15:0] word;
    int p;
    logic [11:0] offset;
    logic [31:0] value;

    word = address & 16'hfffc;
    if (word < 16'h0100) begin
      case (word)
        ID: return {OKAY, ID_VALUE};
        DFE_CONTROL: return {OKAY, 32'(reg_dfe_control)};
        FEEDBACK_STEP: return {OKAY, 32'(reg_feedback_step)};
        DECISION_AMPLITUDE: return {OKAY, 32'(reg_amplitude)};
        default: begin
          if (word >= FEEDBACK_TAP && word < FEEDBACK_TAP + 16'd48) return {OKAY, 32'h0};
          return {SLVERR, 32'h0};
        end
      endcase
    end
    if (word < BROADCAST_BASE) return {SLVERR, 32'h0};
    p = (word < PARTITION_BASE) ? 0 : int'((word - PARTITION_BASE) >> 12);
    offset = word[11:0];
    if (offset >= 12'h800 && offset < 12'hc00) begin
      value = tap_word[active_set ^ int'(offset[9])][p][int'(offset[8:4])][int'(offset[3:2])];
      return {OKAY, value};
    end
    case (offset)
      UPDATE_CONTROL: return {OKAY, 32'(reg_enable[p])};
      BUTTERFLY_STEP: return {OKAY, 32'(reg_step[p])};
      ERROR_OFFSET: return {OKAY, 32'(reg_offset[p])};
      UPDATE_STATUS: return {OKAY, 32'({m_bist, active_set[0], 1'b0, model_busy()})};
      DROP_COUNT: return {OKAY, 32'(m_drop)};
      SKIP_COUNT: return {OKAY, 32'(m_skip)};
      CANCEL_COUNT: return {OKAY, 32'(m_cancel)};
      FRAMING_COUNT: return {OKAY, 32'h0};
      UPDATE_COUNT: return {OKAY, 32'(m_updates)};
      BIST_CONTROL: return {OKAY, 32'h0};
      BIST_STATUS: return {OKAY, reg_bist_status[p]};
      default: return {SLVERR, 32'h0};
    endcase
  endfunction

  // bench-made streams

  int bins_mode;          // 0 idle, 1 blocks, 2 beats without block starts
  bit bins_stop_request;
  int bins_spacing;
  int bins_idle;
  int gen_beat;
  int gen_block;
  int gen_beat_now;
  bit errors_on;
  bit samples_on;

  task automatic drive_synthetic();
    logic valid;
    logic start;
    logic [319:0] data;
    int index;

    if (m_in_reset && cycle > m_window_end) m_in_reset = 0;

    // bins
    valid = 0;
    start = logic'($urandom % 2);
    data = random_wide();
    gen_beat_now = -1;
    if (bins_mode == 1) begin
      if (gen_beat == 32 && bins_stop_request) begin
        bins_mode = 0;
        bins_stop_request = 0;
      end else begin
        if (gen_beat == 32) gen_beat = 0;
        if (bins_spacing > 0) bins_idle = (bins_idle + 1) % bins_spacing;
        else bins_idle = 0;
        if (bins_idle == 0) begin
          valid = 1;
          start = (gen_beat == 0);
          if (start) gen_block++;
          gen_beat_now = gen_beat;
          gen_beat++;
        end
      end
    end else if (bins_mode == 2) begin
      valid = 1;
      start = 0;
    end
    model_bins(cycle, valid, start, data);
    bins_valid = valid;
    bins_block_start = start;
    bins_data = data;

    // error blocks returned by the neighbor
    index = int'(cycle % RING);
    valid = errors_on && neighbor_valid[index];

    // a short error block: beats from 20 on withheld, and the whole next block if asked
    if (valid && cut_block >= 0 && neighbor_epoch[index] == epoch &&
        ((neighbor_block[index] == cut_block && neighbor_slot[index] >= 20) || (cut_next && neighbor_block[index] == cut_block + 1)))
      valid = 0;
    start = valid ? neighbor_start[index] : logic'($urandom % 2);
    neighbor_valid[index] = 0;
    freq_error_data = valid ? random_error_block() : random_wide();
    model_error(cycle, valid, start, freq_error_data);
    freq_error_valid = valid;
    freq_error_block_start = start;

    // samples
    valid = samples_on;
    samples_data = random_wide();
    model_samples(cycle, valid, samples_data);
    samples_valid = valid;
  endtask

  function automatic void check_synthetic();
    int index;
    index = int'(cycle % RING);
    if (butterfly_valid !== exp_butterfly_valid[index]) begin
      fail($sformatf("butterfly_valid %b, expected %b", butterfly_valid, exp_butterfly_valid[index]));
    end else if (exp_butterfly_valid[index]) begin
      if (butterfly_block_start !== exp_butterfly_start[index])
        fail($sformatf("butterfly_block_start %b, expected %b", butterfly_block_start, exp_butterfly_start[index]));
      for (int p = 0; p < 8; p++)
        if (butterfly_data[44*p+:44] !== exp_butterfly_data[index][44*p+:44])
          fail($sformatf("butterfly_data partition %0d: %011h, expected %011h", p, butterfly_data[44*p+:44],
                         exp_butterfly_data[index][44*p+:44]));
    end
    if (!exp_dfe_free[index]) begin
      if (time_error_valid !== exp_dfe_valid[index] || symbols_valid !== exp_dfe_valid[index]) begin
        fail($sformatf("time_error_valid %b and symbols_valid %b, expected %b", time_error_valid, symbols_valid,
                       exp_dfe_valid[index]));
      end else if (exp_dfe_valid[index]) begin
        if (time_error_data !== exp_time_error[index])
          fail($sformatf("time_error_data %022h, expected %022h", time_error_data, exp_time_error[index]));
        if (symbols_data !== exp_symbols[index])
          fail($sformatf("symbols_data %020h, expected %020h", symbols_data, exp_symbols[index]));
      end
    end
  endfunction

  // vector sets written by the reference model

  logic [321:0] vec_bins [MAX_LINES];
  logic [353:0] vec_error [MAX_LINES];
  logic [88:0] vec_samples [MAX_LINES];
  logic [353:0] vec_butterfly [MAX_LINES];
  logic [88:0] vec_time_error [MAX_LINES];
  logic [80:0] vec_symbols [MAX_LINES];
  int lines_bins;
  int lines_error;
  int lines_samples;
  int lines_butterfly;
  int lines_time_error;
  int lines_symbols;
  int vec_cycles;
  int vec_drain;
  logic [15:0] config_address [$];
  logic [31:0] config_data [$];
  logic [15:0] final_address [$];
  logic [31:0] final_data [$];
  longint vector_start;
  int unchecked_outputs;

  // figures and statistics
  longint first_bins_start;
  longint first_butterfly_start;
  longint first_symbol;
  longint last_symbol;
  longint symbol_beats;
  longint time_error_power [$];

  function automatic bit comment_or_blank(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "/" || line[i] == "#") return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 0;
    end
    return 1;
  endfunction

  function automatic int count_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    count = 0;
    while ($fgets(line, fd) > 0) if (!comment_or_blank(line)) count++;
    $fclose(fd);
    if (count > MAX_LINES) fail($sformatf("%s has %0d lines, more than the bench holds", path, count));
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string path;
    string line;
    string keyword;
    int fd;
    int fields;
    logic [31:0] first;
    logic [31:0] second;

    folder = {"tests/cases/", name, "/"};
    vec_cycles = -1;
    vec_drain = 0;
    path = {folder, "config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (comment_or_blank(line)) continue;
      fields = $sscanf(line, "%s %h %h", keyword, first, second);
      if (keyword == "W" && fields == 3) begin
        config_address.push_back(first[15:0]);
        config_data.push_back(second);
      end else if (keyword == "CYCLES" && $sscanf(line, "%s %d", keyword, first) == 2) begin
        vec_cycles = int'(first);
      end else if (keyword == "DRAIN" && $sscanf(line, "%s %d", keyword, first) == 2) begin
        vec_drain = int'(first);
      end else begin
        fail({"unparsed line in ", path, ": ", line});
      end
    end
    $fclose(fd);
    if (vec_cycles < 0) fail({"no CYCLES line in ", path});

    path = {folder, "final.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (comment_or_blank(line)) continue;
      fields = $sscanf(line, "%s %h %h", keyword, first, second);
      if (keyword == "R" && fields == 3) begin
        final_address.push_back(first[15:0]);
        final_data.push_back(second);
      end else begin
        fail({"unparsed line in ", path, ": ", line});
      end
    end
    $fclose(fd);

    lines_bins = count_lines({folder, "bins.hex"});
    lines_error = count_lines({folder, "freq_error.hex"});
    lines_samples = count_lines({folder, "samples.hex"});
    lines_butterfly = count_lines({folder, "butterfly.hex"});
    lines_time_error = count_lines({folder, "time_error.hex"});
    lines_symbols = count_lines({folder, "symbols.hex"});
    if (failures != 0) return;
    $readmemh({folder, "bins.hex"}, vec_bins, 0, lines_bins - 1);
    $readmemh({folder, "freq_error.hex"}, vec_error, 0, lines_error - 1);
    $readmemh({folder, "samples.hex"}, vec_samples, 0, lines_samples - 1);
    $readmemh({folder, "butterfly.hex"}, vec_butterfly, 0, lines_butterfly - 1);
    $readmemh({folder, "time_error.hex"}, vec_time_error, 0, lines_time_error - 1);
    $readmemh({folder, "symbols.hex"}, vec_symbols, 0, lines_symbols - 1);
    if (lines_bins < vec_cycles || lines_error < vec_cycles || lines_samples < vec_cycles)
      fail($sformatf("case %s: stream files shorter than CYCLES %0d", name, vec_cycles));
    if (lines_butterfly < vec_cycles || lines_time_error < vec_cycles || lines_symbols < vec_cycles)
      fail($sformatf("case %s: expected files shorter than CYCLES %0d", name, vec_cycles));
    $display("case %s: %0d register writes, %0d stream cycles, %0d drain cycles, %0d final reads", name,
             config_address.size(), vec_cycles, vec_drain, final_address.size());
  endtask

  function automatic void drive_vector();
    longint k;
    k = cycle - vector_start;
    if (k >= 0 && k < vec_cycles) begin
      {bins_valid, bins_block_start, bins_data} = vec_bins[k];
      {freq_error_valid, freq_error_block_start, freq_error_data} = vec_error[k];
      {samples_valid, samples_data} = vec_samples[k];
      if (first_bins_start < 0 && bins_valid === 1'b1 && bins_block_start === 1'b1) first_bins_start = cycle;
    end else begin
      bins_valid = 0;
      bins_block_start = 0;
      bins_data = '0;
      freq_error_valid = 0;
      freq_error_block_start = 0;
      freq_error_data = '0;
      samples_valid = 0;
      samples_data = '0;
    end
  endfunction

  function automatic longint power_of(input logic [87:0] data);
    longint sum;
    longint value;
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      value = field(64'(data >> (11 * i)), 0, 11);
      sum += value * value;
    end
    return sum;
  endfunction

  function automatic void check_vector();
    longint k;
    logic [353:0] expect_butterfly;
    logic [88:0] expect_time_error;
    logic [80:0] expect_symbols;

    k = cycle - vector_start;
    if (k < 0) begin
      if (butterfly_valid !== 1'b0 || time_error_valid !== 1'b0 || symbols_valid !== 1'b0)
        fail("stream output valid before the first stream cycle");
      return;
    end

    if (butterfly_valid === 1'b1 && butterfly_block_start === 1'b1 && first_butterfly_start < 0) first_butterfly_start = cycle;
    if (symbols_valid === 1'b1) begin
      if (first_symbol < 0) first_symbol = cycle;
      last_symbol = cycle;
      symbol_beats++;
    end
    if (time_error_valid === 1'b1) time_error_power.push_back(power_of(time_error_data));

    if (k < lines_butterfly) begin
      expect_butterfly = vec_butterfly[k];
      if (butterfly_valid !== expect_butterfly[353]) begin
        fail($sformatf("stream cycle %0d: butterfly_valid %b, expected %b", k, butterfly_valid, expect_butterfly[353]));
      end else if (expect_butterfly[353]) begin
        if (butterfly_block_start !== expect_butterfly[352])
          fail($sformatf("stream cycle %0d: butterfly_block_start %b, expected %b", k, butterfly_block_start, expect_butterfly[352]));
        for (int p = 0; p < 8; p++)
          if (butterfly_data[44*p+:44] !== expect_butterfly[44*p+:44])
            fail($sformatf("stream cycle %0d: butterfly_data partition %0d: %011h, expected %011h", k, p,
                           butterfly_data[44*p+:44], expect_butterfly[44*p+:44]));
      end
    end else if (butterfly_valid !== 1'b0) begin
      unchecked_outputs++;
    end

    if (k < lines_time_error) begin
      expect_time_error = vec_time_error[k];
      if (time_error_valid !== expect_time_error[88]) begin
        fail($sformatf("stream cycle %0d: time_error_valid %b, expected %b", k, time_error_valid, expect_time_error[88]));
      end else if (expect_time_error[88] && time_error_data !== expect_time_error[87:0]) begin
        fail($sformatf("stream cycle %0d: time_error_data %022h, expected %022h", k, time_error_data, expect_time_error[87:0]));
      end
    end else if (time_error_valid !== 1'b0) begin
      unchecked_outputs++;
    end

    if (k < lines_symbols) begin
      expect_symbols = vec_symbols[k];
      if (symbols_valid !== expect_symbols[80]) begin
        fail($sformatf("stream cycle %0d: symbols_valid %b, expected %b", k, symbols_valid, expect_symbols[80]));
      end else if (expect_symbols[80] && symbols_data !== expect_symbols[79:0]) begin
        fail($sformatf("stream cycle %0d: symbols_data %020h, expected %020h", k, symbols_data, expect_symbols[79:0]));
      end
    end else if (symbols_valid !== 1'b0) begin
      unchecked_outputs++;
    end
  endfunction

  // stream process: outputs are sampled, then the next inputs are driven, at every falling edge

  longint reset_asserted;
  longint reset_released;

  always @(negedge core_clk) begin
    if (streams_on) begin
      if (checks_on) begin
        if (core_rst_n === 1'b0 && cycle > reset_asserted)
          if (butterfly_valid !== 1'b0 || time_error_valid !== 1'b0 || symbols_valid !== 1'b0)
            fail("stream valid output high during core reset");
        if (butterfly_valid !== 1'b1 && butterfly_block_start !== 1'b0) fail("butterfly_block_start high while butterfly_valid is low");
        if (vector_mode) check_vector();
        else check_synthetic();
      end
      if (vector_mode) drive_vector();
      else drive_synthetic();
    end
  end

  // axi4-lite master

  typedef struct {
    logic [1:0] response;
    logic [31:0] data;
    longint presented;
    longint accepted;
    longint answered;
    bit abandoned;
    bit timed_out;
  } access_t;

  int access_limit;

  localparam logic [15:0] UNMAPPED [12] = '{16'h0010, 16'h003c, 16'h0070, 16'h00fc, 16'h0100, 16'h1000, 16'h6ffc,
                                            16'h702c, 16'h8030, 16'h97fc, 16'hac00, 16'hfffc};
  longint read_accepted_at;
  longint write_accepted_at;

  task automatic axi_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_awaddr = 16'($urandom);
    axi_araddr = 16'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int response_delay, output access_t access);
    int waited;
    int delay;
    access = '{response: 2'bxx, data: 32'h0, presented: -1, accepted: -1, answered: -1, abandoned: 0, timed_out: 0};
    to_drive_point();
    access.presented = cycle;
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1;
    if (response_delay > 0) axi_bready = 0;

    waited = 0;
    forever begin
      to_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        access.abandoned = 1;
        axi_bready = 1;
        return;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1) break;
      waited++;
      if (waited > access_limit) begin
        access.timed_out = 1;
        fail($sformatf("write to %04h not accepted in %0d cfg cycles", address, access_limit));
        axi_idle();
        axi_bready = 1;
        return;
      end
    end
    access.accepted = cycle + 1;
    write_accepted_at = access.accepted;
    to_drive_point();
    axi_idle();

    waited = 0;
    delay = response_delay;
    forever begin
      to_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        access.abandoned = 1;
        axi_bready = 1;
        return;
      end
      if (axi_bvalid === 1'b1) begin
        if (axi_bready === 1'b1) break;
        delay--;
        if (delay <= 0) begin
          to_drive_point();
          axi_bready = 1;
        end
      end
      waited++;
      if (waited > access_limit) begin
        access.timed_out = 1;
        fail($sformatf("write to %04h not answered in %0d cfg cycles", address, access_limit));
        axi_bready = 1;
        return;
      end
    end
    access.response = axi_bresp;
    access.answered = cycle + 1;
  endtask

  task automatic axi_read(input logic [15:0] address, input int response_delay, output access_t access);
    int waited;
    int delay;
    access = '{response: 2'bxx, data: 32'hx, presented: -1, accepted: -1, answered: -1, abandoned: 0, timed_out: 0};
    to_drive_point();
    access.presented = cycle;
    axi_araddr = address;
    axi_arvalid = 1;
    if (response_delay > 0) axi_rready = 0;

    waited = 0;
    forever begin
      to_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        access.abandoned = 1;
        axi_rready = 1;
        return;
      end
      if (axi_arready === 1'b1) break;
      waited++;
      if (waited > access_limit) begin
        access.timed_out = 1;
        fail($sformatf("read of %04h not accepted in %0d cfg cycles", address, access_limit));
        axi_idle();
        axi_rready = 1;
        return;
      end
    end
    access.accepted = cycle + 1;
    read_accepted_at = access.accepted;
    to_drive_point();
    axi_idle();

    waited = 0;
    delay = response_delay;
    forever begin
      to_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        access.abandoned = 1;
        axi_rready = 1;
        return;
      end
      if (axi_rvalid === 1'b1) begin
        if (axi_rready === 1'b1) break;
        delay--;
        if (delay <= 0) begin
          to_drive_point();
          axi_rready = 1;
        end
      end
      waited++;
      if (waited > access_limit) begin
        access.timed_out = 1;
        fail($sformatf("read of %04h not answered in %0d cfg cycles", address, access_limit));
        axi_rready = 1;
        return;
      end
    end
    access.response = axi_rresp;
    access.data = axi_rdata;
    access.answered = cycle + 1;
  endtask

  // a write and a read presented in the same cycle
  task automatic axi_write_and_read(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                                    output access_t write_access, output access_t read_access);
    int waited;
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    write_access = '{response: 2'bxx, data: 32'h0, presented: -1, accepted: -1, answered: -1, abandoned: 0, timed_out: 0};
    read_access = '{response: 2'bxx, data: 32'hx, presented: -1, accepted: -1, answered: -1, abandoned: 0, timed_out: 0};
    to_drive_point();
    write_access.presented = cycle;
    read_access.presented = cycle;
    axi_awaddr = write_address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1;
    axi_araddr = read_address;
    axi_arvalid = 1;
    write_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    waited = 0;
    while (!(write_done && read_done)) begin
      to_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        write_access.abandoned = 1;
        read_access.abandoned = 1;
        return;
      end
      if (write_taken && !write_done && axi_bvalid === 1'b1) begin
        write_done = 1;
        write_access.response = axi_bresp;
        write_access.answered = cycle + 1;
      end
      if (read_taken && !read_done && axi_rvalid === 1'b1) begin
        read_done = 1;
        read_access.response = axi_rresp;
        read_access.data = axi_rdata;
        read_access.answered = cycle + 1;
      end
      if (!write_taken && axi_awready === 1'b1 && axi_wready === 1'b1) begin
        write_taken = 1;
        write_access.accepted = cycle + 1;
      end
      if (!read_taken && axi_arready === 1'b1) begin
        read_taken = 1;
        read_access.accepted = cycle + 1;
        if (!write_taken || write_access.accepted == read_access.accepted)
          fail("a read presented together with a write was accepted before the write");
      end
      to_drive_point();
      if (write_taken) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      if (read_taken) axi_arvalid = 0;
      waited++;
      if (waited > access_limit) begin
        fail("write and read presented together did not both complete");
        axi_idle();
        return;
      end
    end
    if (write_access.answered > read_access.answered) fail("the read presented with a write was answered first");
  endtask

  // protocol monitor, at the cfg_clk sampling points

  int outstanding_writes;
  int outstanding_reads;
  bit write_response_held;
  bit read_response_held;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  int cfg_reset_samples;

  always @(negedge core_clk) begin
    if (checks_on && cfg_clk === 1'b0) begin
      if (cfg_rst_n !== 1'b1) begin
        if (cfg_reset_samples >= 1 &&
            (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
          fail("AXI ready or response valid high during cfg reset");
        cfg_reset_samples++;
        outstanding_writes = 0;
        outstanding_reads = 0;
        write_response_held = 0;
        read_response_held = 0;
      end else begin
        cfg_reset_samples = 0;
        if (axi_awready !== axi_wready) fail("s_axi_awready and s_axi_wready differ");
        if (core_rst_n === 1'b0 && cycle >= reset_asserted + 6 && (axi_awready !== 1'b0 || axi_arready !== 1'b0))
          fail("AXI ready high while the core is in reset");

        // responses
        if (axi_bvalid === 1'b1) begin
          if (outstanding_writes == 0) fail("write response with no write outstanding");
          if (write_response_held && axi_bresp !== held_bresp) fail("s_axi_bresp changed before s_axi_bready");
          if (axi_bready === 1'b1) begin
            outstanding_writes--;
          end
        end else if (axi_bvalid !== 1'b0) begin
          fail("s_axi_bvalid unknown");
        end else if (write_response_held) begin
          fail("s_axi_bvalid fell before s_axi_bready");
        end
        write_response_held = (axi_bvalid === 1'b1 && axi_bready !== 1'b1);
        held_bresp = axi_bresp;

        if (axi_rvalid === 1'b1) begin
          if (outstanding_reads == 0) fail("read response with no read outstanding");
          if (read_response_held && (axi_rresp !== held_rresp || axi_rdata !== held_rdata))
            fail("s_axi_rdata or s_axi_rresp changed before s_axi_rready");
          if (axi_rready === 1'b1) begin
            outstanding_reads--;
          end
        end else if (axi_rvalid !== 1'b0) begin
          fail("s_axi_rvalid unknown");
        end else if (read_response_held) begin
          fail("s_axi_rvalid fell before s_axi_rready");
        end
        read_response_held = (axi_rvalid === 1'b1 && axi_rready !== 1'b1);
        held_rresp = axi_rresp;
        held_rdata = axi_rdata;

        // acceptances, one access at a time
        if (axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1) begin
          if (outstanding_writes + outstanding_reads > 0) fail("write accepted while another access is outstanding");
          outstanding_writes++;
        end
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
          if (outstanding_writes + outstanding_reads > 0) fail("read accepted while another access is outstanding");
          outstanding_reads++;
        end
      end
    end
  end

  // accesses are made by one process, so that the master's code exists once

  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_PAIR = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_GIVEN = 1;
  localparam int CHECK_REFERENCE = 2;

  int request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  int request_delay;
  logic [15:0] request_second_address;
  int request_check;
  logic [31:0] request_expect_data;
  logic [1:0] request_expect_response;
  bit request_apply;
  bit request_pending = 0;
  longint request_serial = 0;
  longint finished_serial = 0;
  access_t result_first;
  access_t result_second;

  initial begin
    logic [33:0] expected;
    wait (clock_running);
    forever begin
      wait (request_pending === 1'b1);
      if (request_check == CHECK_REFERENCE) begin
        expected = expected_read(request_address);
        request_expect_data = expected[31:0];
        request_expect_response = expected[33:32];
      end
      case (request_kind)
        ACCESS_READ: axi_read(request_address, request_delay, result_first);
        ACCESS_WRITE: axi_write(request_address, request_data, request_strobe, request_delay, result_first);
        default: axi_write_and_read(request_address, request_data, request_second_address, result_first, result_second);
      endcase
      if (!result_first.abandoned && !result_first.timed_out) begin
        if (request_kind == ACCESS_READ && request_check != CHECK_NONE &&
            (result_first.response !== request_expect_response || result_first.data !== request_expect_data))
          fail($sformatf("read of %04h gave %08h response %0d, expected %08h response %0d", request_address, result_first.data,
                         result_first.response, request_expect_data, request_expect_response));
        if (request_kind == ACCESS_WRITE && request_check != CHECK_NONE && result_first.response !== request_expect_response)
          fail($sformatf("write %08h to %04h answered %0d, expected %0d", request_data, request_address, result_first.response,
                         request_expect_response));
        if (request_kind == ACCESS_WRITE && request_apply && result_first.response === OKAY)
          model_write(request_address, request_data, result_first.accepted);
      end
      request_pending = 0;
      finished_serial = request_serial;
    end
  end

  task automatic submit(input int kind, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input int delay, input int check, input logic [31:0] expect_data, input logic [1:0] expect_response,
                        input bit apply);
    longint serial;
    while (request_pending) @(negedge core_clk);
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_delay = delay;
    request_check = check;
    request_expect_data = expect_data;
    request_expect_response = expect_response;
    request_apply = apply;
    request_serial = request_serial + 1;
    serial = request_serial;
    request_pending = 1;
    wait (finished_serial == serial);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response = OKAY);
    submit(ACCESS_WRITE, address, data, 4'hf, 0, CHECK_GIVEN, 32'h0, response, 1);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    submit(ACCESS_READ, address, 32'h0, 4'h0, 0, CHECK_NONE, 32'h0, OKAY, 0);
    data = result_first.data;
    if (!result_first.abandoned && !result_first.timed_out && result_first.response !== OKAY)
      fail($sformatf("read of %04h answered %0d", address, result_first.response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response = OKAY,
                                 input int delay = 0);
    submit(ACCESS_READ, address, 32'h0, 4'h0, delay, CHECK_GIVEN, data, response, 0);
  endtask

  task automatic expect_model(input logic [15:0] address, input int delay = 0);
    submit(ACCESS_READ, address, 32'h0, 4'h0, delay, CHECK_REFERENCE, 32'h0, OKAY, 0);
  endtask

  task automatic read_access(input logic [15:0] address, output access_t access);
    submit(ACCESS_READ, address, 32'h0, 4'h0, 0, CHECK_NONE, 32'h0, OKAY, 0);
    access = result_first;
  endtask

  task automatic write_access(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output access_t access);
    submit(ACCESS_WRITE, address, data, strobe, 0, CHECK_NONE, 32'h0, OKAY, 0);
    access = result_first;
  endtask

  // a write and a read of the same address presented in one cycle, applied to the reference
  task automatic pair_access(input logic [15:0] address, input logic [31:0] data, output access_t write_result,
                             output access_t read_result);
    request_second_address = address;
    submit(ACCESS_PAIR, address, data, 4'hf, 0, CHECK_NONE, 32'h0, OKAY, 0);
    write_result = result_first;
    read_result = result_second;
    if (write_result.response !== OKAY || read_result.response !== OKAY || read_result.data !== data)
      fail($sformatf("write of %08h and read presented together at %04h: write answered %0d, read gave %08h response %0d", data,
                     address, write_result.response, read_result.data, read_result.response));
    if (write_result.response === OKAY) model_write(address, data, write_result.accepted);
  endtask

  // one access of a second thread, for accesses that a reset will cut
  access_t background;
  bit background_done;
  bit background_is_write;
  logic [15:0] background_address;
  logic [31:0] background_data;

  task automatic background_access();
    submit(background_is_write ? ACCESS_WRITE : ACCESS_READ, background_address, background_data, 4'hf, 0, CHECK_NONE, 32'h0,
           OKAY, 0);
    background = result_first;
    background_done = 1;
  endtask

  task automatic start_background(input bit is_write, input logic [15:0] address, input logic [31:0] data);
    background_is_write = is_write;
    background_address = address;
    background_data = data;
    background_done = 0;
    read_accepted_at = -1;
    write_accepted_at = -1;
    fork
      background_access();
    join_none
  endtask

  task automatic wait_background_accepted();
    while (read_accepted_at < 0 && write_accepted_at < 0 && !background_done) @(negedge core_clk);
  endtask

  task automatic wait_init_all();
    logic [31:0] status;
    int polls;
    for (int p = 0; p < 8; p++) begin
      polls = 0;
      forever begin
        read_register(partition_address(p, UPDATE_STATUS), status);
        if (status[1] === 1'b0 && status[3] === 1'b0) break;
        polls++;
        if (polls > 400) begin
          fail($sformatf("partition %0d: initialization or memory test did not end", p));
          break;
        end
      end
    end
  endtask

  task automatic check_counters();
    for (int p = 0; p < 8; p++) begin
      expect_model(partition_address(p, UPDATE_STATUS));
      expect_model(partition_address(p, DROP_COUNT));
      expect_model(partition_address(p, SKIP_COUNT));
      expect_model(partition_address(p, CANCEL_COUNT));
      expect_model(partition_address(p, FRAMING_COUNT));
      expect_model(partition_address(p, UPDATE_COUNT));
    end
  endtask

  task automatic check_tap_sample(input int shadow, input int slots_per_partition);
    int slot;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < slots_per_partition; i++) begin
        slot = (p * 5 + i * 13) % 32;
        for (int tap = 0; tap < 4; tap++) expect_model(tap_address(p, shadow, slot, tap));
      end
  endtask

  // resets

  task automatic power_on_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    wait_cycles(16);
    #(quarter_period);
    core_rst_n = 1;
    cfg_rst_n = 1;
    reset_released = cycle;
    model_reset_state();
    clear_rings();
    checks_on = 1;
    streams_on = 1;
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    #(quarter_period);
    core_rst_n = 0;
    reset_asserted = cycle;
    m_in_reset = 1;
    m_window_end = cycle + 1000000;
    for (longint u = cycle + 1; u <= cycle + 8; u++) begin
      exp_butterfly_valid[int'(u % RING)] = 0;
      neighbor_valid[int'((u + neighbor_offset) % RING)] = 0;
      exp_dfe_valid[int'(u % RING)] = 0;
      exp_dfe_free[int'(u % RING)] = 0;
    end
    model_reset_state();
    epoch++;
    stale_while_waiting = 0;
    if (bins_mode == 1) bins_mode = 2;
    bins_stop_request = 0;
    wait_cycles(length);
    #(quarter_period);
    core_rst_n = 1;
    reset_released = cycle;
    m_window_end = cycle + 6;
  endtask

  task automatic cfg_reset_pulse(input int cfg_cycles);
    to_drive_point();
    #(quarter_period);
    cfg_rst_n = 0;
    axi_idle();
    axi_bready = 1;
    axi_rready = 1;
    repeat (cfg_cycles) to_drive_point();
    #(quarter_period);
    cfg_rst_n = 1;
  endtask

  // stream control

  task automatic wait_beat(input int block, input int beat);
    while (!(gen_block > block || (gen_block == block && gen_beat_now >= beat))) @(negedge core_clk);
  endtask

  task automatic start_bins();
    m_armed = 1;
    gen_beat = 0;
    bins_stop_request = 0;
    bins_mode = 1;
  endtask

  task automatic stop_bins();
    if (bins_mode != 1) begin
      bins_mode = 0;
      return;
    end
    bins_stop_request = 1;
    while (bins_mode != 0) @(negedge core_clk);
  endtask

  // stop bins and wait until every error block the neighbor owes has arrived
  task automatic drain_streams();
    stop_bins();
    wait_cycles(8 + neighbor_offset + 40);
  endtask

  // restart after a core reset: the partitions take the first block start after initialization
  task automatic restart_after_core_reset();
    wait_init_all();
    start_bins();
  endtask

  // two updates with bench-made errors, so that taps differ in every bin, tap and set
  task automatic prime_taps(input bit shadow_reads);
    int second;
    int pass_tap;
    write_register(broadcast_address(ERROR_OFFSET), 60);
    write_register(broadcast_address(BUTTERFLY_STEP), 3);
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    neighbor_offset = 60;
    errors_on = 1;
    samples_on = 1;
    start_bins();
    gen_block = -1;

    // error blocks start at beat 4, so the passes of an update start four blocks after its selection
    second = (update_interval + 4 > passes_per_update + 4) ? update_interval + 4 : passes_per_update + 4;

    // the second update writes the shadow set, the taps of its first pass in this block
    if (shadow_reads) begin
      wait_beat(second, 1);
      check_shadow_during_pass(3, 31, 0, 0);
      check_shadow_during_pass(6, 2, 0, 1);
    end

    // cancel the selections after it before their error blocks arrive
    wait_beat(second + 1, 1);
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    if (pass_slot < 0 || m_updates != 1) stimulus_fail("the second priming update is not in its passes");

    wait_beat(second + passes_per_update, 4);
    drain_streams();
    if (model_busy() || m_updates != 2) stimulus_fail("reference not idle after two priming updates");
  endtask

  // the word must not change between the request and the answer, so that the expected value is certain
  task automatic check_shadow_during_pass(input int p, input int slot, input int tap, input bit written);
    logic [31:0] stepped;
    logic [33:0] expected;
    logic [33:0] settled;
    if (pass_slot < 0) begin
      stimulus_fail($sformatf("no pass running for the shadow read of partition %0d slot %0d tap %0d at block %0d beat %0d", p, slot,
                              tap, m_block, m_beat));
      return;
    end
    stepped = tap_step(tap_word[active_set][p][slot][tap], history[pass_slot][slot][p],
                       error_memory[sel_error_slot[pass_slot]][slot][p], tap, pass_step);
    expected = expected_read(tap_address(p, 1, slot, tap));
    if ((expected[31:0] == stepped) != written) stimulus_fail("shadow read during a pass: reference disagrees with the planned case");
    expect_register(tap_address(p, 1, slot, tap), expected[31:0]);
    settled = expected_read(tap_address(p, 1, slot, tap));
    if (settled != expected) stimulus_fail("shadow word changed while its read was in service");
  endtask

  // runs

  bit watcher_busy;

  task automatic run_case(input string name, input bit watch_updates = 0);
    load_case(name);
    if (failures != 0) return;
    power_on_reset();
    wait_init_all();
    for (int i = 0; i < config_address.size(); i++) write_register(config_address[i], config_data[i]);
    wait_init_all();
    first_bins_start = -1;
    first_butterfly_start = -1;
    first_symbol = -1;
    last_symbol = -1;
    symbol_beats = 0;
    unchecked_outputs = 0;
    @(negedge core_clk);
    vector_start = cycle + 1;
    vector_mode = 1;
    watcher_busy = watch_updates;
    if (watch_updates) begin
      fork
        watch_update_interval();
      join_none
    end
    wait (cycle >= vector_start + vec_cycles + vec_drain && !watcher_busy);
    @(negedge core_clk);
    for (int i = 0; i < final_address.size(); i++) expect_register(final_address[i], final_data[i]);
    if (unchecked_outputs != 0) $display("note: %0d valid output beats after the expected files end were not compared", unchecked_outputs);
  endtask

  task automatic run_workload();
    real rate;
    run_case("workload");
    if (last_symbol < 0 || first_butterfly_start < 0 || first_bins_start < 0) begin
      fail("no symbols or no butterfly block seen, figures cannot be measured");
      return;
    end
    rate = 2.0 * real'(symbol_beats) / real'(last_symbol - first_symbol + 1);
    $display("FIGURE symbols_per_cycle %0.2f", rate);
    $display("FIGURE butterfly_latency_cycles %0d", first_butterfly_start - first_bins_start);
  endtask

  task automatic run_converge();
    real early;
    real late;
    int quarter;
    longint error_power [$];
    logic [353:0] line;
    run_case("converge");

    // error power falls over the run, in the time domain from the outputs and in the error blocks
    quarter = time_error_power.size() / 4;
    if (quarter == 0) begin
      fail("no time-domain error seen");
      return;
    end
    early = 0;
    late = 0;
    for (int i = 0; i < quarter; i++) begin
      early += real'(time_error_power[i]);
      late += real'(time_error_power[time_error_power.size() - 1 - i]);
    end
    $display("converge: time-domain error power %0.1f in the first quarter, %0.1f in the last", early / quarter, late / quarter);
    if (late > 0.75 * early) fail("time-domain error power did not fall by a quarter");
    for (int k = 0; k < vec_cycles; k++) begin
      line = vec_error[k];
      if (line[353]) error_power.push_back(power_of(line[87:0]) + power_of(line[175:88]) + power_of(line[263:176]) + power_of(line[351:264]));
    end
    quarter = error_power.size() / 4;
    early = 0;
    late = 0;
    for (int i = 0; i < quarter; i++) begin
      early += real'(error_power[i]);
      late += real'(error_power[error_power.size() - 1 - i]);
    end
    $display("converge: error block power %0.1f in the first quarter, %0.1f in the last", early / quarter, late / quarter);
    if (quarter == 0 || late > 0.75 * early) fail("error block power did not fall by a quarter");
  endtask

  // UPDATE_COUNT polled during the round-trip case: swaps come once every update interval
  task automatic watch_update_interval();
    logic [31:0] count [2];
    logic [31:0] value;
    longint changes [2][$];
    longint last_poll [2];
    longint spacing [2];
    int p;
    longint interval;
    longint apart;
    for (int i = 0; i < 2; i++) begin
      count[i] = 0;
      last_poll[i] = -1;
      spacing[i] = 0;
    end
    while (cycle < vector_start + vec_cycles) begin
      for (int i = 0; i < 2; i++) begin
        p = (i == 0) ? 0 : 7;
        read_register(partition_address(p, UPDATE_COUNT), value);
        if (last_poll[i] >= 0 && cycle - last_poll[i] > spacing[i]) spacing[i] = cycle - last_poll[i];
        last_poll[i] = cycle;
        if (value !== count[i]) begin
          if (value !== count[i] + 1) fail($sformatf("partition %0d: UPDATE_COUNT went from %0d to %0d", p, count[i], value));
          changes[i].push_back(cycle);
          count[i] = value;
        end
      end
    end
    interval = update_interval * 32;
    for (int i = 0; i < 2; i++) begin
      if (changes[i].size() < 3) fail($sformatf("only %0d swaps seen while polling", changes[i].size()));
      for (int c = 1; c < changes[i].size(); c++) begin
        apart = changes[i][c] - changes[i][c-1];
        if (apart > interval + spacing[i] || apart < interval - spacing[i])
          fail($sformatf("swaps %0d cycles apart, expected %0d within %0d", apart, interval, spacing[i]));
      end
      $display("roundtrip: %0d swaps seen, polled every %0d cycles or less", changes[i].size(), spacing[i]);
    end
    watcher_busy = 0;
  endtask

  task automatic run_roundtrip();
    run_case("roundtrip", 1);
    for (int p = 0; p < 8; p++) expect_register(partition_address(p, SKIP_COUNT), 32'h0);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint started;
    longint done_at [8];
    longint first_done;
    longint last_done;
    int passed;
    int polls;
    bit all_done;

    power_on_reset();
    wait_init_all();
    prime_taps(0);
    check_counters();
    for (int p = 0; p < 8; p++) expect_register(partition_address(p, BIST_STATUS), 32'h0);
    if (tap_word[active_set][2][5][3] == TAP_ONE) stimulus_fail("priming left a sampled tap at its initial value");

    // start in every partition through the broadcast window
    write_register(broadcast_address(BIST_CONTROL), 1);
    started = cycle;
    expect_register(partition_address(0, UPDATE_STATUS), 32'h8);
    expect_register(partition_address(5, BIST_STATUS), 32'h0);

    // bins with block starts are ignored during the test
    start_bins();
    m_armed = 0;
    wait_cycles(200);
    bins_mode = 2;
    wait_cycles(400);

    // a second start while the test runs is ignored
    expect_register(partition_address(4, BIST_STATUS), 32'h0);
    write_register(partition_address(4, BIST_CONTROL), 1);

    // every partition polled in turn until done
    passed = 0;
    for (int p = 0; p < 8; p++) done_at[p] = -1;
    polls = 0;
    while (polls < 1000) begin
      for (int p = 0; p < 8; p++) begin
        if (done_at[p] < 0) begin
          read_register(partition_address(p, BIST_STATUS), status);
          if (status[0] === 1'b1) begin
            done_at[p] = cycle;
            if (status !== 32'h3f03) fail($sformatf("partition %0d: BIST_STATUS %08h, expected 00003f03", p, status));
            for (int b = 8; b < 14; b++) passed += int'(status[b] === 1'b1);
            reg_bist_status[p] = 32'h3f03;
          end
        end
      end
      polls++;
      all_done = 1;
      for (int p = 0; p < 8; p++) if (done_at[p] < 0) all_done = 0;
      if (all_done) break;
    end
    for (int p = 0; p < 8; p++) if (done_at[p] < 0) fail($sformatf("partition %0d: memory test not done", p));
    $display("FIGURE bist_macros_passed %0d", passed);
    first_done = done_at[0];
    last_done = done_at[0];
    for (int p = 1; p < 8; p++) begin
      if (done_at[p] < first_done) first_done = done_at[p];
      if (done_at[p] > last_done) last_done = done_at[p];
    end
    $display("bist: done seen %0d to %0d cycles after the start", first_done - started, last_done - started);
    if (last_done - first_done > 300) fail("partitions finished the memory test far apart: a start during the test was not ignored");

    wait_init_all();
    m_bist = 0;
    for (int p = 0; p < 8; p++) expect_register(partition_address(p, UPDATE_STATUS), 32'h0);
    check_tap_sample(0, 1);
    check_tap_sample(1, 1);
    check_counters();

    // beats without a block start stay ignored, then a block start lets bins through
    wait_cycles(40);
    start_bins();
    gen_block = -1;
    wait_beat(3, 31);
    stop_bins();
    wait_cycles(20);
  endtask

  task automatic run_core_reset();
    access_t access;
    logic [31:0] primed;
    int slot;

    power_on_reset();
    wait_init_all();
    write_register(broadcast_address(ERROR_OFFSET), 128);
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    neighbor_offset = 128;
    errors_on = 1;
    samples_on = 1;
    start_bins();
    gen_block = -1;

    // a tap read waiting for a slot far ahead is in service when the reset comes
    wait_beat(11, 3);
    slot = (gen_beat + 28) % 32;
    primed = tap_word[active_set][6][9][0];
    if (primed == TAP_ONE) stimulus_fail("the tap read after the reset would not tell initialization from no initialization");
    start_background(0, tap_address(3, 0, slot, 0), 0);
    wait_beat(11, 12);
    if (read_accepted_at < 0 || background_done) stimulus_fail("the tap read was not in service at the reset");
    core_reset_pulse(12);
    while (!background_done) @(negedge core_clk);
    if (background.response !== SLVERR || background.data !== 32'h0)
      fail($sformatf("read cut by the core reset answered %0d with %08h, expected SLVERR with 0", background.response, background.data));
    $display("core_reset: read cut by the reset answered %0d cycles after the reset was asserted", background.answered - reset_asserted);

    // the first access after the reset completes normally, and a tap read waits for initialization
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    write_register(broadcast_address(ERROR_OFFSET), 128);
    read_access(tap_address(6, 0, 9, 0), access);
    if (access.response !== OKAY || access.data !== TAP_ONE)
      fail($sformatf("tap read after the core reset gave %08h response %0d, expected %08h", access.data, access.response, TAP_ONE));
    $display("core_reset: tap read after the reset accepted %0d and answered %0d cycles after the reset ended",
             access.accepted - reset_released, access.answered - reset_released);

    // stale error blocks keep arriving from the neighbor while the first selection waits, and must never pair
    start_bins();
    gen_block = -1;
    $display("core_reset: bins restarted %0d cycles after the reset ended", cycle - reset_released);
    wait_beat(6, 12);
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    wait_beat(6 + passes_per_update, 4);
    drain_streams();
    if (m_updates != 1) stimulus_fail("the update after the reset did not complete in the reference");
    $display("core_reset: %0d stale error blocks arrived while a selection waited", stale_while_waiting);
    if (stale_while_waiting == 0) stimulus_fail("no stale error block arrived while a selection waited");
    check_counters();
    check_tap_sample(0, 2);
    check_tap_sample(1, 1);

    // resets asserted as a block start enters the butterfly output register
    errors_on = 0;
    for (int ahead = 1; ahead <= 3; ahead++) begin
      start_bins();
      gen_block = -1;
      wait_beat(0, 8);
      while (!(exp_butterfly_valid[int'((cycle + ahead) % RING)] && exp_butterfly_start[int'((cycle + ahead) % RING)]))
        @(negedge core_clk);
      core_reset_pulse(4);
      restart_after_core_reset();
      wait_beat(0, 4);
      stop_bins();
    end
    wait_cycles(12);
    check_counters();
  endtask

  task automatic run_cfg_reset();
    access_t fresh;
    logic [33:0] expected;
    logic [33:0] stale_value;
    int slot;
    longint started;

    power_on_reset();
    wait_init_all();
    prime_taps(0);
    start_bins();

    // bins flowing: the stale read waits for a slot far ahead, and the new read after the
    // second reset carries the same tag as the stale one
    for (int variant = 0; variant < 2; variant++) begin
      wait_cycles(50);
      cfg_reset_pulse(3);
      slot = (gen_beat + 26) % 32;
      stale_value = expected_read(tap_address(3, 0, slot, 0));
      start_background(0, tap_address(3, 0, slot, 0), 0);
      wait_background_accepted();
      wait_cycles(8);
      if (background_done) stimulus_fail("the stale read finished before the cfg reset");
      cfg_reset_pulse(2);
      if (variant == 0) begin
        expected = expected_read(tap_address(6, 0, slot, 1));
        if (expected[31:0] == stale_value[31:0]) stimulus_fail("new and stale tap words are equal");
        read_access(tap_address(6, 0, slot, 1), fresh);
      end else begin
        expected = expected_read(partition_address(6, ERROR_OFFSET));
        read_access(partition_address(6, ERROR_OFFSET), fresh);
      end
      if (!background_done || !background.abandoned) fail("the read cut by the cfg reset was answered");
      if (fresh.response !== OKAY || fresh.data !== expected[31:0])
        fail($sformatf("read after the cfg reset gave %08h response %0d, expected %08h (the stale word is %08h)", fresh.data,
                       fresh.response, expected[31:0], stale_value[31:0]));
      $display("cfg_reset: new read accepted %0d and answered %0d cycles after it was presented", fresh.accepted - fresh.presented,
               fresh.answered - fresh.presented);
    end

    // bins stopped: the stale read waits for the memory test to end
    drain_streams();
    write_register(broadcast_address(BIST_CONTROL), 1);
    started = cycle;
    cfg_reset_pulse(3);
    start_background(0, tap_address(3, 0, 30, 0), 0);
    wait_background_accepted();
    wait_cycles(8);
    cfg_reset_pulse(3);
    access_limit = 20000;
    read_access(tap_address(6, 0, 31, 1), fresh);
    access_limit = 400;
    if (!background_done || !background.abandoned) fail("the read cut by the cfg reset was answered");
    if (fresh.response !== OKAY || fresh.data !== TAP_ZERO)
      fail($sformatf("read after the cfg reset during the memory test gave %08h response %0d, expected %08h (the stale word is %08h)",
                     fresh.data, fresh.response, TAP_ZERO, TAP_ONE));
    if (fresh.accepted - started < 600) fail("read accepted while the core side was still serving the stale read");
    $display("cfg_reset: during the memory test the new read was accepted %0d cycles after the start", fresh.accepted - started);
    for (int p = 0; p < 8; p++) begin
      expect_register(partition_address(p, BIST_STATUS), 32'h3f03);
      reg_bist_status[p] = 32'h3f03;
    end
    wait_init_all();
    m_bist = 0;
    start_bins();
    wait_cycles(100);
    drain_streams();
    check_counters();
  endtask

  task automatic run_reset_access();
    access_t written;
    access_t read_back;
    logic [31:0] value;

    power_on_reset();
    wait_init_all();
    errors_on = 1;
    neighbor_offset = 64;
    samples_on = 1;
    start_bins();
    gen_block = -1;

    // core reset of four cycles, access in the first cfg cycle after it
    wait_beat(3, 12);
    core_reset_pulse(4);
    pair_access(partition_address(5, BUTTERFLY_STEP), 9, written, read_back);
    $display("reset_access: short core reset, write accepted %0d and read accepted %0d cycles after the reset ended",
             written.accepted - reset_released, read_back.accepted - reset_released);
    restart_after_core_reset();
    gen_block = -1;

    // cfg reset alone, traffic goes on
    wait_beat(2, 5);
    cfg_reset_pulse(3);
    pair_access(FEEDBACK_STEP, 32'hb, written, read_back);

    // core reset of twelve cycles, with the accesses presented during it
    wait_beat(4, 12);
    fork
      core_reset_pulse(12);
    join_none
    wait_cycles(10);
    pair_access(partition_address(1, ERROR_OFFSET), 32'h55, written, read_back);
    if (written.accepted <= reset_released) fail("write accepted while the core was in reset");
    $display("reset_access: long core reset, write accepted %0d cycles after the reset ended", written.accepted - reset_released);
    restart_after_core_reset();
    gen_block = -1;

    // cfg reset with a write in service: the write may or may not have reached the core
    wait_beat(2, 3);
    start_background(1, partition_address(2, BUTTERFLY_STEP), 32'hc);
    wait_background_accepted();
    cfg_reset_pulse(2);
    pair_access(partition_address(7, BUTTERFLY_STEP), 3, written, read_back);
    if (!background_done || !background.abandoned) fail("the write cut by the cfg reset was answered");
    read_register(partition_address(2, BUTTERFLY_STEP), value);
    if (value !== 32'h4 && value !== 32'hc) fail($sformatf("write cut by the cfg reset left %08h", value));
    $display("reset_access: write cut by the cfg reset %s", (value === 32'hc) ? "took effect" : "was dropped");
    reg_step[2] = int'(value);

    wait_beat(5, 0);
    drain_streams();
    check_counters();
    for (int p = 0; p < 8; p++) expect_model(partition_address(p, BUTTERFLY_STEP));
    expect_model(partition_address(1, ERROR_OFFSET));
    expect_model(FEEDBACK_STEP);
  endtask

  task automatic run_phase();
    logic [31:0] value;
    int p;

    power_on_reset();
    wait_init_all();
    prime_taps(0);
    for (int phase = 0; phase < 2; phase++) begin
      // the first beat lands on either phase of cfg_clk
      @(negedge core_clk);
      while (cfg_clk !== logic'(phase)) @(negedge core_clk);
      start_bins();
      for (int i = 0; i < 12; i++) begin
        if (i % 3 != 0) wait_cycles(i % 3 == 1 ? 1 : 2);
        p = (i * 3 + phase) % 8;
        value = 32'(16 + i + 32 * phase);
        write_register(partition_address(p, ERROR_OFFSET), value);
        expect_model(partition_address(p, ERROR_OFFSET), i % 3);
        write_register(FEEDBACK_STEP, 32'(i % 16));
        expect_model(FEEDBACK_STEP);
        expect_model(tap_address((i * 5) % 8, 0, (i * 5 + phase) % 32, i % 4), i % 4);
        expect_model(tap_address((i + 2) % 8, 1, (i * 7 + 1) % 32, (i + 1) % 4));
        expect_model(partition_address((p + 1) % 8, ERROR_OFFSET));
        expect_model(partition_address((p + 4) % 8, ERROR_OFFSET), 1);
        expect_model(tap_address(p, 0, (i * 11 + 3) % 32, (i + 2) % 4));
      end
      stop_bins();
      for (int i = 0; i < 6; i++) begin
        expect_model(tap_address(i, 0, (i * 9) % 32, i % 4));
        expect_model(tap_address(i + 1, 1, (i * 9 + 4) % 32, (i + 3) % 4));
      end
      wait_cycles(int'($urandom % 3));
    end
    drain_streams();
    check_counters();
  endtask

  // active reads between sparse beats meet gradient products still in flight
  int tap_reads;

  task automatic active_reads_during_passes();
    logic [15:0] address;
    logic [33:0] expected;
    int count;
    count = 0;
    while (pass_slot >= 0 && !(pass_index == passes_per_update - 1 && m_beat >= 16)) begin
      address = tap_address((tap_reads * 5 + 4) % 8, 0, int'($urandom % 32), int'($urandom % 4));
      expected = expected_read(address);
      expect_register(address, expected[31:0]);
      tap_reads++;
      count++;
    end
    $display("midupdate: %0d active tap reads during the passes", count);
  endtask

  // active reads of the last slots right after a swap, with the bins stopped behind the last pass; gapped
  // beats leave cycles in which only the writes still in the gradient pipeline keep the partition's own read back
  task automatic reads_after_swap(input int count);
    logic [15:0] address;
    logic [31:0] stale;
    logic [33:0] expected;
    access_t access;
    int updates;
    int slot;
    int tap;
    int p;
    int delay;

    write_register(broadcast_address(UPDATE_CONTROL), 1);
    for (int i = 0; i < count; i++) begin
      slot = 31 - i % 2;
      delay = (i / 2) % 4;
      tap = (passes_per_update - 1) * gradient_multipliers + (i / 2) % gradient_multipliers;
      p = (i < count / 2) ? 0 : 4;
      address = tap_address(p, 0, slot, tap);
      start_bins();
      while (!(pass_slot >= 0 && pass_index == passes_per_update - 1 && m_beat > 0 && m_beat < 20)) @(negedge core_clk);
      bins_spacing = 3;
      bins_stop_request = 1;
      stale = tap_word[active_set ^ 1][p][slot][tap];
      updates = m_updates;
      while (m_beat < slot - 1) @(negedge core_clk);
      wait_cycles(delay);
      read_access(address, access);
      expected = expected_read(address);
      if (m_updates == updates) stimulus_fail("no swap before the answer");
      if (expected[31:0] == stale) stimulus_fail("the last pass left a tap read after the swap unchanged");
      if (access.response !== OKAY || access.data !== expected[31:0])
        fail($sformatf("active tap read of partition %0d slot %0d tap %0d after a swap gave %08h, expected %08h (before the pass %08h)",
                       p, slot, tap, access.data, expected[31:0], stale));
      while (bins_mode != 0) @(negedge core_clk);
      bins_spacing = 0;
      wait_cycles(8);
      expect_register(address, expected[31:0]);
    end
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    drain_streams();
    check_counters();
  endtask

  // selections whose error blocks are cut short, by the start of the next selection's error block or by
  // an unmatched start; both error slots are in use in between, so that a slot left busy shows in the counters
  task automatic short_error_blocks();
    int cancels;
    int updates;
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    start_bins();
    cancels = m_cancel;
    updates = m_updates;
    cut_block = ((m_block + 3 + update_interval - 1) / update_interval) * update_interval;
    for (int i = 0; i < 5; i++) begin
      cut_next = (i >= 3);
      while (m_block < cut_block + 6) @(negedge core_clk);
      cut_block += (i == 0 ? 4 : 5) * update_interval;
    end
    while (m_beat != 12) @(negedge core_clk);
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    drain_streams();
    cut_block = -1;
    if (m_cancel < cancels + 5 || m_updates < updates + 4) stimulus_fail("short error blocks did not cancel their selections, or no update followed");
    $display("midupdate: short error blocks, %0d cancellations and %0d updates", m_cancel - cancels, m_updates - updates);
    check_counters();
    check_tap_sample(0, 1);
  endtask

  task automatic run_midupdate();
    access_t access;
    longint fell_at;
    int differ;
    int next;

    power_on_reset();
    wait_init_all();
    tap_reads = 0;
    write_register(broadcast_address(ERROR_OFFSET), 60);
    write_register(broadcast_address(BUTTERFLY_STEP), 2);
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    neighbor_offset = 60;
    errors_on = 1;
    samples_on = 1;
    start_bins();
    gen_block = -1;

    // block 0 is in its first pass, later selections wait for their error blocks; one beat in eight
    // stretches the passes, so that the accesses below fall inside them
    wait_beat(4, 5);
    bins_spacing = 8;
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    expect_register(partition_address(0, UPDATE_STATUS), 32'h1);
    write_register(broadcast_address(BUTTERFLY_STEP), 7);
    if (m_cancel == 0 || pass_slot < 0) stimulus_fail("no selection cancelled, or no update running");
    $display("midupdate: %0d selections cancelled by clearing the enable", m_cancel);

    active_reads_during_passes();

    // busy falls with the swap
    fell_at = -1;
    while (fell_at < 0 && (m_updates == 0 || cycle < last_swap + 200)) begin
      read_access(partition_address(0, UPDATE_STATUS), access);
      if (access.data[0] === 1'b0) fell_at = access.answered;
      if (access.data[0] === 1'b0 && (m_updates == 0 || access.answered < last_swap)) fail("UPDATE_STATUS.busy fell before the swap");
      if (access.data[0] === 1'b1 && m_updates != 0 && access.accepted > last_swap + 8) fail("UPDATE_STATUS.busy still high after the swap");
    end
    bins_spacing = 0;
    for (int p = 0; p < 8; p += 3) expect_model(partition_address(p, CANCEL_COUNT));
    if (fell_at < 0) fail("UPDATE_STATUS.busy did not fall after the swap");
    else $display("midupdate: busy seen low %0d cycles after the swap", fell_at - last_swap);
    if (m_updates != 1) stimulus_fail("reference did not swap");
    wait_beat(4 + passes_per_update, 31);
    stop_bins();
    expect_register(partition_address(0, UPDATE_STATUS), 32'h4);

    // taps carry the step the update started with
    differ = 0;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 32; s += 15)
        for (int tap = 0; tap < 4; tap++)
          if (tap_step(tap_word[0][p][s][tap], history[0][s][p], error_memory[0][s][p], tap, 7) != tap_word[1][p][s][tap]) differ++;
    if (differ == 0) stimulus_fail("both step sizes give the same taps");
    for (int p = 0; p < 8; p++)
      for (int s = p; s < 32; s += 15)
        for (int tap = 0; tap < 4; tap++) expect_model(tap_address(p, 0, s, tap));
    check_tap_sample(1, 1);

    // the new step size applies from the next update
    write_register(broadcast_address(UPDATE_CONTROL), 1);
    next = ((m_block + 1 + update_interval - 1) / update_interval) * update_interval;
    start_bins();
    gen_block = m_block;
    wait_beat(next + 4, 8);
    bins_spacing = 8;
    write_register(broadcast_address(UPDATE_CONTROL), 0);
    if (pass_slot < 0 || pass_step != 7) stimulus_fail("the second update is not in its passes with the new step");
    active_reads_during_passes();
    bins_spacing = 0;
    wait_beat(next + 4 + passes_per_update, 3);
    drain_streams();
    if (m_updates != 2) stimulus_fail("reference did not complete the second update");
    differ = 0;
    for (int p = 0; p < 8; p++)
      for (int tap = 0; tap < 4; tap++)
        if (tap_step(tap_word[1][p][9][tap], history[0][9][p], error_memory[0][9][p], tap, 2) != tap_word[0][p][9][tap]) differ++;
    if (differ == 0) stimulus_fail("both step sizes give the same taps in the second update");
    for (int p = 0; p < 8; p++)
      for (int tap = 0; tap < 4; tap++) expect_model(tap_address(p, 0, (p * 7 + 2) % 32, tap));
    check_counters();
    reads_after_swap(16);
    short_error_blocks();
  endtask

  task automatic run_readback();
    access_t access;
    logic [33:0] expected;
    logic [31:0] primed;
    longint register_latency;
    longint latency;
    longint offset_min;
    longint offset_max;
    int distance;
    int slot;

    power_on_reset();
    wait_init_all();

    // reset values, and the low address bits are ignored
    expect_register(ID, ID_VALUE);
    expect_register(16'h0003, ID_VALUE);
    for (int k = 0; k < 12; k++) expect_register(FEEDBACK_TAP + 16'(4 * k), 32'h0);
    expect_model(DFE_CONTROL);
    expect_model(FEEDBACK_STEP);
    expect_model(DECISION_AMPLITUDE);
    for (int p = 0; p < 8; p++) begin
      for (int offset = 0; offset <= 12'h28; offset += 4) expect_model(partition_address(p, 12'(offset)));
    end

    // fields and widths of read-write registers, with no samples or bins flowing
    write_register(DFE_CONTROL, 32'hffff_ffff);
    expect_register(DFE_CONTROL, 32'h1);
    write_register(DFE_CONTROL, 32'hffff_fffe);
    expect_register(DFE_CONTROL, 32'h0);
    write_register(FEEDBACK_STEP, 32'hffff_ffff);
    expect_register(FEEDBACK_STEP, 32'hf);
    write_register(DECISION_AMPLITUDE, 32'hffff_ffff);
    expect_register(DECISION_AMPLITUDE, 32'h3ff);
    write_register(partition_address(6, BUTTERFLY_STEP), 32'hffff_fff5);
    expect_register(partition_address(6, BUTTERFLY_STEP), 32'h5);
    write_register(partition_address(2, ERROR_OFFSET), 32'hffff_ff81);
    expect_register(partition_address(2, ERROR_OFFSET), 32'h81);
    write_register(partition_address(7, UPDATE_CONTROL), 32'hffff_ffff);
    expect_register(partition_address(7, UPDATE_CONTROL), 32'h1);
    write_register(partition_address(7, UPDATE_CONTROL), 32'hffff_fffe);
    expect_register(partition_address(7, UPDATE_CONTROL), 32'h0);

    // broadcast writes reach every partition, broadcast reads are answered by partition 0
    write_register(broadcast_address(ERROR_OFFSET), 32'h33);
    write_register(partition_address(0, ERROR_OFFSET), 32'h21);
    write_register(partition_address(3, ERROR_OFFSET), 32'h44);
    expect_register(broadcast_address(ERROR_OFFSET), 32'h21);
    for (int p = 0; p < 8; p++) expect_model(partition_address(p, ERROR_OFFSET));

    // unmapped addresses
    for (int i = 0; i < 12; i++) begin
      expect_register(UNMAPPED[i], 32'h0, SLVERR);
      write_register(UNMAPPED[i], 32'hffff_ffff, SLVERR);
    end

    // partial strobes change nothing
    for (int i = 0; i < 4; i++) begin
      write_access(partition_address(i + 2, BUTTERFLY_STEP), 32'h0000_000e, 4'(i == 0 ? 4'h0 : (i == 1 ? 4'h1 : (i == 2 ? 4'h7 : 4'he))), access);
      if (access.response !== SLVERR) fail($sformatf("write with strobe pattern %0d answered %0d, expected SLVERR", i, access.response));
    end
    write_access(FEEDBACK_STEP, 32'h0000_0003, 4'h1, access);
    if (access.response !== SLVERR) fail("top write with a partial strobe not answered SLVERR");

    // read-only registers ignore writes
    write_register(ID, 32'h0);
    write_register(FEEDBACK_TAP + 16'd8, 32'h1234_5678);
    for (int offset = 12'h0c; offset <= 12'h28; offset += 4)
      if (offset != 12'h24) write_register(partition_address(5, 12'(offset)), 32'hffff_ffff);
    write_register(tap_address(1, 0, 4, 0), 32'h1111_2222);
    write_register(tap_address(1, 1, 4, 3), 32'h3333_4444);
    write_register(DECISION_AMPLITUDE, 32'd362);
    write_register(FEEDBACK_STEP, 32'd6);
    expect_model(ID);
    expect_model(FEEDBACK_TAP + 16'd8);
    for (int offset = 12'h0; offset <= 12'h28; offset += 4) expect_model(partition_address(5, 12'(offset)));
    for (int p = 2; p < 6; p++) expect_model(partition_address(p, BUTTERFLY_STEP));
    expect_model(FEEDBACK_STEP);
    expect_model(tap_address(1, 0, 4, 0));
    expect_model(tap_address(1, 1, 4, 3));

    // taps that differ everywhere, with shadow reads during the passes of the second update
    prime_taps(1);

    // partition register latency as the reference for the direct reads
    read_access(partition_address(4, UPDATE_COUNT), access);
    register_latency = access.answered - access.accepted;

    // active reads while bins flow are served at the beat of their slot
    start_bins();
    wait_cycles(40);
    offset_min = 1000;
    offset_max = -1000;
    for (int i = 0; i < 12; i++) begin
      to_drive_point();
      slot = (gen_beat + 18 + (i * 3) % 13) % 32;
      expected = expected_read(tap_address(i % 8, 0, slot, i % 4));
      read_access(tap_address(i % 8, 0, slot, i % 4), access);
      if (access.response !== OKAY || access.data !== expected[31:0])
        fail($sformatf("active tap read during bins gave %08h, expected %08h", access.data, expected[31:0]));
      distance = (slot - beat_at[int'(access.accepted % RING)] + 32) % 32;
      latency = access.answered - access.accepted;
      if (latency - distance < offset_min) offset_min = latency - distance;
      if (latency - distance > offset_max) offset_max = latency - distance;
      if (latency > register_latency + 40) fail($sformatf("active tap read took %0d cycles while bins flow", latency));
    end
    $display("readback: register read %0d cycles, active tap reads during bins %0d to %0d cycles beyond their slot distance",
             register_latency, offset_min, offset_max);
    if (offset_max - offset_min > 3) fail("active tap reads during bins are not served at the beat of their slot");

    // shadow reads are served at once
    for (int i = 0; i < 6; i++) begin
      read_access(tap_address(7 - i, 1, (i * 11) % 32, (i + 1) % 4), access);
      expected = expected_read(tap_address(7 - i, 1, (i * 11) % 32, (i + 1) % 4));
      if (access.data !== expected[31:0]) fail($sformatf("shadow tap read gave %08h, expected %08h", access.data, expected[31:0]));
      if (access.answered - access.accepted > register_latency + 6)
        fail($sformatf("shadow tap read took %0d cycles, a register read %0d", access.answered - access.accepted, register_latency));
    end

    // active reads that wait for their beat, each right after a shadow read of another word
    for (int i = 0; i < 8; i++) begin
      slot = (i * 9 + 4) % 32;
      expect_model(tap_address(0, 1, (slot + 16) % 32, i % 4));
      to_drive_point();
      expected = expected_read(tap_address(0, 0, slot, (i + 2) % 4));
      read_access(tap_address(0, 0, slot, (i + 2) % 4), access);
      if (access.response !== OKAY || access.data !== expected[31:0])
        fail($sformatf("active tap read after a shadow read gave %08h, expected %08h", access.data, expected[31:0]));
    end

    // with no bins the partition reads the word itself
    stop_bins();
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      read_access(tap_address(i + 1, 0, (i * 7 + 5) % 32, i % 4), access);
      expected = expected_read(tap_address(i + 1, 0, (i * 7 + 5) % 32, i % 4));
      if (access.data !== expected[31:0]) fail($sformatf("active tap read without bins gave %08h, expected %08h", access.data, expected[31:0]));
      if (access.answered - access.accepted > register_latency + 6)
        fail($sformatf("active tap read without bins took %0d cycles, a register read %0d", access.answered - access.accepted,
                       register_latency));
    end
    check_tap_sample(0, 1);
    check_tap_sample(1, 1);
    drain_streams();
    check_counters();

    // a read during initialization waits for it
    primed = tap_word[active_set][2][17][0];
    if (primed == TAP_ONE) stimulus_fail("primed tap equals its initial value");
    core_reset_pulse(4);
    read_access(tap_address(2, 0, 17, 0), access);
    if (access.response !== OKAY || access.data !== TAP_ONE)
      fail($sformatf("tap read during initialization gave %08h response %0d, expected %08h", access.data, access.response, TAP_ONE));
    wait_init_all();

    // a read during the memory test waits for it and the initialization after it
    write_register(broadcast_address(BIST_CONTROL), 1);
    access_limit = 20000;
    read_access(tap_address(4, 1, 3, 3), access);
    access_limit = 400;
    if (access.response !== OKAY || access.data !== TAP_ONE)
      fail($sformatf("shadow tap read during memory test gave %08h response %0d, expected %08h", access.data, access.response, TAP_ONE));
    wait_init_all();
    m_bist = 0;
    for (int p = 0; p < 8; p++) reg_bist_status[p] = 32'h3f03;
    expect_model(partition_address(4, BIST_STATUS));
  endtask

  // setup and dispatch

  function automatic int read_gradient_multipliers();
    int fd;
    string line;
    int value;
    int position;
    fd = $fopen("rtl/dogwood_pkg.sv", "r");
    if (fd == 0) return -1;
    value = -1;
    while ($fgets(line, fd) > 0) begin
      position = -1;
      for (int i = 0; i + 23 <= line.len(); i++) if (line.substr(i, i + 22) == "GRADIENT_MULTIPLIERS = ") position = i + 23;
      if (position >= 0 && value < 0) void'($sscanf(line.substr(position, line.len() - 1), "%d", value));
    end
    $fclose(fd);
    return value;
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    bins_valid = 0;
    bins_block_start = 0;
    bins_data = '0;
    freq_error_valid = 0;
    freq_error_block_start = 0;
    freq_error_data = '0;
    samples_valid = 0;
    samples_data = '0;
    axi_idle();
    axi_bready = 1;
    axi_rready = 1;
    checks_on = 0;
    streams_on = 0;
    vector_mode = 0;
    bins_mode = 0;
    bins_stop_request = 0;
    bins_spacing = 0;
    bins_idle = 0;
    gen_beat = 0;
    gen_block = -1;
    gen_beat_now = -1;
    errors_on = 0;
    neighbor_offset = 64;
    samples_on = 0;
    m_in_reset = 0;
    m_window_end = 0;
    epoch = 0;
    stale_while_waiting = 0;
    reset_asserted = 1000000000;
    reset_released = -1;
    access_limit = 400;
    read_accepted_at = -1;
    write_accepted_at = -1;
    outstanding_writes = 0;
    outstanding_reads = 0;
    write_response_held = 0;
    read_response_held = 0;
    cfg_reset_samples = 0;
    model_reset_state();
    clear_rings();

    // the package is not compiled with a netlist, so the size parameter is read from its source
    gradient_multipliers = read_gradient_multipliers();
    if (gradient_multipliers != 1 && gradient_multipliers != 2) begin
      $display("BENCH FAIL cannot read GRADIENT_MULTIPLIERS from rtl/dogwood_pkg.sv");
      $error("testbench setup failed");
      $finish;
    end
    passes_per_update = 4 / gradient_multipliers;
    update_interval = 4 / gradient_multipliers;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    half_period = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    watchdog_cycles = 60000;
    clock_running = 1;

    if (!(test_name inside {"workload", "converge", "roundtrip", "pause", "framing", "bist", "core_reset", "cfg_reset",
                            "reset_access", "phase", "midupdate", "readback"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    setup_done = 1;
  end

  // each run is a process of its own, which keeps the simulator's code for each small
  task automatic end_of_run();
    wait_cycles(20);
    finish_run();
  endtask

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "converge") begin
      run_converge();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "roundtrip") begin
      run_roundtrip();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "pause" || test_name == "framing") begin
      run_case(test_name);
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "bist") begin
      run_bist();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "cfg_reset") begin
      run_cfg_reset();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_access") begin
      run_reset_access();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "phase") begin
      run_phase();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "midupdate") begin
      run_midupdate();
      end_of_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "readback") begin
      run_readback();
      end_of_run();
    end
  end

endmodule
