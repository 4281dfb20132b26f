`timescale 1ns/1ps

module partition_tb;

  import dogwood_pkg::*;
  import dogwood_tb_pkg::*;

  localparam int RING = 256;
  localparam int REPORT_LIMIT = 20;

  // the top adds a register on each side, so these latencies are shorter than the top's
  localparam int BUTTERFLY_DELAY = 6;
  localparam int REGISTER_DELAY = 2;
  localparam int TAP_READ_LIMIT = 40;
  localparam int ERROR_START_EXTRA = 2;
  localparam int READY_DELAY = 2;
  localparam int INIT_SETTLE = 40;
  localparam int BIST_LIMIT = 2000;

  localparam int SEL_FREE = 0;
  localparam int SEL_WAITING = 1;
  localparam int SEL_RECEIVING = 2;
  localparam int SEL_READY = 3;
  localparam int SEL_PASSES = 4;

  localparam logic [31:0] BIST_PASSED = 32'h0000_3f03;

  // ports
  logic core_clk;
  logic rst_n;
  logic [2:0] partition_id;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic bins_valid;
  logic bins_block_start;
  logic [39:0] bins_data;
  wire butterfly_valid;
  wire butterfly_block_start;
  wire [43:0] butterfly_data;
  logic freq_error_valid;
  logic freq_error_block_start;
  logic [43:0] freq_error_data;
  logic reg_req_valid;
  logic reg_req_write;
  logic reg_req_broadcast;
  logic [2:0] reg_req_target;
  logic [11:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  wire reg_rsp_valid;
  wire reg_rsp_error;
  wire [31:0] reg_rsp_rdata;

  butterfly_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .partition_id(partition_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bins_valid(bins_valid),
    .bins_block_start(bins_block_start),
    .bins_data(bins_data),
    .butterfly_valid(butterfly_valid),
    .butterfly_block_start(butterfly_block_start),
    .butterfly_data(butterfly_data),
    .freq_error_valid(freq_error_valid),
    .freq_error_block_start(freq_error_block_start),
    .freq_error_data(freq_error_data),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_broadcast(reg_req_broadcast),
    .reg_req_target(reg_req_target),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_error(reg_rsp_error),
    .reg_rsp_rdata(reg_rsp_rdata)
  );

  // run control
  string test_name;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int failures;
  string last_failure;

  function automatic void fail(input string message);
    failures++;
    last_failure = $sformatf("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures <= REPORT_LIMIT) $display("%s", last_failure);
  endfunction

  // the bench made a case whose outcome the specification leaves open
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

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // reference state
  logic [31:0] taps [2][32][4];
  int active;
  bit halted;
  bit bist_running;
  logic [31:0] bist_status;
  bit accepting;
  int next_beat;
  int block_number;
  int drop_count;
  int skip_count;
  int cancel_count;
  int framing_count;
  int update_count;
  int enable;
  int step_size;
  int error_offset;
  int sel_state [4];
  longint sel_butterfly [4];
  longint sel_ready [4];
  int sel_error_slot [4];
  int sel_count [4];
  bit error_slot_used [2];
  logic [39:0] history [4][32];
  logic [43:0] error_memory [2][32];
  int collecting;
  int receiving;
  int pass_slot;
  int pass_index;
  int pass_step;
  longint last_config_write;
  longint last_stream_event;
  logic previous_rst_n;

  // expected outputs by cycle
  logic exp_valid [RING];
  logic exp_start [RING];
  logic [43:0] exp_data [RING];

  // responses
  bit immediate_due [RING];
  logic immediate_error [RING];
  logic [31:0] immediate_data [RING];
  longint immediate_asked [RING];
  bit immediate_windowed [RING];
  int immediate_index [RING];
  logic [31:0] snapshot [RING][6];
  longint reset_end;
  longint outputs_known_from;
  bit tap_waiting;
  bit tap_cut;
  longint tap_asked;
  longint tap_deadline;
  logic [31:0] tap_expected;
  longint responses_seen;

  // stream generator
  bit bins_on;
  bit bins_stop;
  int gap_percent;
  int bins_beat;
  int bins_range;
  int error_range;
  bit neighbor_on;
  logic neighbor_start [RING];
  logic neighbor_valid [RING];
  int withheld [2];
  bit start_withheld;

  // the top's workload vectors, as partition 0 sees them behind the top's input registers
  localparam int VECTOR_LINES = 8192;
  logic [321:0] vector_bins [VECTOR_LINES];
  logic [353:0] vector_error [VECTOR_LINES];
  logic [353:0] vector_butterfly [VECTOR_LINES];
  int vector_cycles;
  int vector_drain;
  longint vector_start;
  bit vector_on;
  bit bus_hold;

  function automatic void model_initial_taps();
    for (int set = 0; set < 2; set++)
      for (int s = 0; s < 32; s++) begin
        taps[set][s][0] = TAP_ONE;
        taps[set][s][1] = TAP_ZERO;
        taps[set][s][2] = TAP_ZERO;
        taps[set][s][3] = TAP_ONE;
      end
    active = 0;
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

  function automatic void model_reset();
    model_initial_taps();
    model_clear_updates();
    halted = 1;
    bist_running = 0;
    bist_status = 32'h0;
    accepting = 0;
    next_beat = 0;
    block_number = -1;
    drop_count = 0;
    skip_count = 0;
    cancel_count = 0;
    framing_count = 0;
    update_count = 0;
    enable = 0;
    step_size = 4;
    error_offset = 64;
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
    if (pass_slot == h) pass_slot = -1;
  endfunction

  function automatic void cancel_selection(input int h);
    cancel_count++;
    release_selection(h);
  endfunction

  function automatic void cancel_all();
    for (int h = 0; h < 4; h++) if (sel_state[h] != SEL_FREE) cancel_selection(h);
  endfunction

  function automatic void stream_event(input longint t, input string what);
    if (t - last_config_write < 4) stimulus_fail($sformatf("%s %0d cycles after a configuration write", what, t - last_config_write));
    last_stream_event = t;
  endfunction

  function automatic void model_block_boundary(input longint t);
    int best;
    int slot;

    if (pass_slot < 0) begin
      best = -1;
      for (int h = 0; h < 4; h++)
        if (sel_state[h] == SEL_READY && sel_ready[h] <= t && (best < 0 || sel_ready[h] < sel_ready[best])) best = h;
      if (best >= 0) begin
        pass_slot = best;
        pass_index = 0;
        pass_step = step_size;
        sel_state[best] = SEL_PASSES;
        stream_event(t, "first pass");
      end
    end

    collecting = -1;
    if (block_number % UPDATE_INTERVAL_BLOCKS == 0 && enable != 0) begin
      stream_event(t, "selection");
      slot = -1;
      for (int h = 3; h >= 0; h--) if (sel_state[h] == SEL_FREE) slot = h;
      if (slot >= 0) begin
        sel_state[slot] = SEL_WAITING;
        sel_butterfly[slot] = t + BUTTERFLY_DELAY + ERROR_START_EXTRA;
        sel_error_slot[slot] = -1;
        collecting = slot;
      end else begin
        skip_count++;
      end
    end
  endfunction

  function automatic void model_bins(input longint t, input bit in_reset);
    int ahead;
    int slot;
    int tap;

    ahead = int'((t + BUTTERFLY_DELAY) % RING);
    exp_valid[ahead] = 0;
    exp_start[ahead] = 0;
    exp_data[ahead] = '0;
    if (in_reset || halted || bins_valid !== 1'b1) return;

    if (bins_block_start === 1'b1) begin
      if (accepting && next_beat != 0) begin
        framing_count++;
        cancel_all();
        stream_event(t, "early block start");
      end
      accepting = 1;
      block_number++;
      next_beat = 0;
      model_block_boundary(t);
    end else if (!accepting) begin
      return;
    end else if (next_beat == 0) begin
      framing_count++;
      cancel_all();
      stream_event(t, "missing block start");
      accepting = 0;
      return;
    end

    slot = next_beat;
    exp_valid[ahead] = 1;
    exp_start[ahead] = bins_block_start;
    exp_data[ahead] = butterfly_bin(bins_data, taps[active][slot][0], taps[active][slot][1], taps[active][slot][2],
                                    taps[active][slot][3]);
    if (neighbor_on && block_number != withheld[0] && block_number != withheld[1]) begin
      neighbor_valid[int'((t + BUTTERFLY_DELAY + ERROR_START_EXTRA + error_offset) % RING)] = 1;
      neighbor_start[int'((t + BUTTERFLY_DELAY + ERROR_START_EXTRA + error_offset) % RING)] = bins_block_start;
    end
    if (collecting >= 0) history[collecting][slot] = bins_data;
    if (pass_slot >= 0) begin
      for (int j = 0; j < GRADIENT_MULTIPLIERS; j++) begin
        tap = pass_index * GRADIENT_MULTIPLIERS + j;
        taps[active ^ 1][slot][tap] = tap_step(taps[active][slot][tap], history[pass_slot][slot],
                                               error_memory[sel_error_slot[pass_slot]][slot], tap, pass_step);
      end
    end
    next_beat = (next_beat + 1) % 32;

    // swap after beat 31 of the last pass
    if (next_beat == 0) begin
      collecting = -1;
      if (pass_slot >= 0) begin
        if (pass_index == PASSES_PER_UPDATE - 1) begin
          active ^= 1;
          update_count = (update_count + 1) % 65536;
          release_selection(pass_slot);
          stream_event(t, "swap");
        end else begin
          pass_index++;
        end
      end
    end
  endfunction

  function automatic void model_error(input longint t, input bit in_reset);
    int match;
    int slot;

    if (in_reset) return;

    if (freq_error_valid === 1'b1 && freq_error_block_start === 1'b1) begin
      stream_event(t, "error block start");
      if (receiving >= 0) cancel_selection(receiving);
      match = -1;
      for (int h = 0; h < 4; h++) if (sel_state[h] == SEL_WAITING && t - sel_butterfly[h] == error_offset) match = h;
      if (match >= 0) begin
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
          drop_count++;
        end
      end else begin
        drop_count++;
      end
    end

    // error block missing
    for (int h = 0; h < 4; h++)
      if (sel_state[h] == SEL_WAITING && t >= sel_butterfly[h] + error_offset) begin
        stream_event(t, "error block missing");
        cancel_selection(h);
      end

    if (freq_error_valid === 1'b1 && receiving >= 0) begin
      error_memory[sel_error_slot[receiving]][sel_count[receiving]] = freq_error_data;
      sel_count[receiving]++;
      if (sel_count[receiving] == 32) begin
        sel_state[receiving] = SEL_READY;
        sel_ready[receiving] = t + READY_DELAY;
        receiving = -1;
        stream_event(t, "error block complete");
      end
    end
  endfunction

  // register reads
  function automatic logic [31:0] model_read(input logic [11:0] offset, output bit mapped);
    logic [11:0] word;
    word = offset & 12'hffc;
    mapped = 1;
    if (word >= 12'h800 && word <= 12'hbfc) return taps[active ^ int'(word[9])][word[8:4]][word[3:2]];
    case (word)
      UPDATE_CONTROL: return 32'(enable);
      BUTTERFLY_STEP: return 32'(step_size);
      ERROR_OFFSET: return 32'(error_offset);
      UPDATE_STATUS: return {28'd0, bist_running, 1'(active), halted & ~bist_running, model_busy()};
      DROP_COUNT: return 32'(drop_count);
      SKIP_COUNT: return 32'(skip_count);
      CANCEL_COUNT: return 32'(cancel_count);
      FRAMING_COUNT: return 32'(framing_count);
      UPDATE_COUNT: return 32'(update_count);
      BIST_CONTROL: return 32'h0;
      BIST_STATUS: return bist_status;
      default: begin
        mapped = 0;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void model_write(input longint t, input logic [11:0] offset, input logic [31:0] data);
    logic [11:0] word;
    word = offset & 12'hffc;
    case (word)
      UPDATE_CONTROL: begin
        if (t - last_stream_event < 4) stimulus_fail("configuration write right after a stream event");
        last_config_write = t;
        enable = int'(data[0]);
        if (enable == 0)
          for (int h = 0; h < 4; h++) if (sel_state[h] != SEL_FREE && sel_state[h] != SEL_PASSES) cancel_selection(h);
          end
      BUTTERFLY_STEP: begin
        last_config_write = t;
        step_size = int'(data[3:0]);
      end
      ERROR_OFFSET: begin
        last_config_write = t;
        error_offset = int'(data[7:0]);
      end
      BIST_CONTROL: begin
        if (data[0] && !bist_running) begin
          if (t - last_stream_event < 4) stimulus_fail("memory test started right after a stream event");
          model_clear_updates();
          model_initial_taps();
          bist_running = 1;
          halted = 1;
          accepting = 0;
          block_number = -1;
          bist_status = 32'h0;
              end
      end
      default: ;
    endcase
  endfunction

  // request decode
  function automatic void model_request(input longint t, input bit in_reset);
    bit performs;
    bit answers;
    bit mapped;
    logic [31:0] value;
    logic [11:0] word;
    int due;

    if (reg_req_valid !== 1'b1) return;
    if (in_reset) begin
      stimulus_fail("register request while the partition is in reset");
      return;
    end
    performs = reg_req_broadcast || reg_req_target == partition_id;
    answers = reg_req_broadcast ? partition_id == 3'd0 : reg_req_target == partition_id;
    word = reg_req_addr & 12'hffc;
    value = model_read(reg_req_addr, mapped);

    if (performs && reg_req_write && mapped) model_write(t, reg_req_addr, reg_req_wdata);
    if (!answers) return;

    if (!reg_req_write && word >= 12'h800 && word <= 12'hbfc) begin
      if (tap_waiting) stimulus_fail("second TAP read while one is waiting");
      tap_waiting = 1;
      tap_asked = t;
      tap_deadline = t + (bist_running ? BIST_LIMIT : TAP_READ_LIMIT);
      tap_expected = value;
      return;
    end

    due = int'((t + REGISTER_DELAY) % RING);
    immediate_due[due] = 1;
    immediate_error[due] = !mapped;
    immediate_data[due] = (reg_req_write || !mapped) ? 32'h0 : value;
    immediate_asked[due] = t;
    immediate_windowed[due] = !reg_req_write && word >= UPDATE_STATUS && word <= UPDATE_COUNT;
    immediate_index[due] = int'((word - UPDATE_STATUS) >> 2);
  endfunction

  // one cycle of the reference
  function automatic void model_cycle();
    bit in_reset;
    in_reset = rst_n !== 1'b1 || previous_rst_n !== 1'b1;
    if (rst_n !== 1'b1 && outputs_known_from < 0) outputs_known_from = cycle + 2;
    if (rst_n !== 1'b1) begin
      for (int k = 2; k <= BUTTERFLY_DELAY; k++) begin
        exp_valid[int'((cycle + k) % RING)] = 0;
        exp_start[int'((cycle + k) % RING)] = 0;
      end
      for (int k = 2; k <= REGISTER_DELAY; k++) immediate_due[int'((cycle + k) % RING)] = 0;
      if (tap_waiting && tap_deadline > cycle + 1) begin
        tap_deadline = cycle + 1;
        tap_cut = 1;
      end
      model_reset();
    end
    if (in_reset) reset_end = cycle + 1;
    model_error(cycle, in_reset);
    model_bins(cycle, in_reset);
    model_request(cycle, in_reset);
    for (int k = 0; k < 6; k++) begin
      bit mapped;
      snapshot[int'(cycle % RING)][k] = model_read(12'(UPDATE_STATUS + 4 * k), mapped);
    end
    previous_rst_n = rst_n;
  endfunction

  // status and counters may be taken a few cycles around the request, which the specification leaves open
  function automatic bit snapshot_match(input longint asked, input int index, input logic [31:0] value);
    longint first;
    first = asked - 3;
    if (first < reset_end) first = reset_end;
    for (longint t = first; t <= asked + 1; t++) if (snapshot[int'(t % RING)][index] === value) return 1;
    return 0;
  endfunction

  // output checks
  function automatic void check_outputs();
    int now;
    now = int'(cycle % RING);
    if (outputs_known_from < 0 || cycle < outputs_known_from) return;

    if (butterfly_valid !== exp_valid[now]) begin
      fail($sformatf("butterfly_valid %b, expected %b", butterfly_valid, exp_valid[now]));
    end else if (butterfly_block_start !== (exp_valid[now] & exp_start[now])) begin
      fail($sformatf("butterfly_block_start %b, expected %b", butterfly_block_start, exp_valid[now] & exp_start[now]));
    end else if (exp_valid[now] && butterfly_data !== exp_data[now]) begin
      fail($sformatf("butterfly_data %011h, expected %011h", butterfly_data, exp_data[now]));
    end
    exp_valid[now] = 0;
    exp_start[now] = 0;

    if (reg_rsp_valid === 1'b1) begin
      responses_seen++;
      if (immediate_due[now]) begin
        if (immediate_windowed[now]) begin
          if (reg_rsp_error !== 1'b0 || !snapshot_match(immediate_asked[now], immediate_index[now], reg_rsp_rdata))
            fail($sformatf("response error %b data %08h to a read of %03h, expected 0 and %08h or a value of the cycles around it",
                           reg_rsp_error, reg_rsp_rdata, UPDATE_STATUS + 4 * immediate_index[now], immediate_data[now]));
        end else if (reg_rsp_error !== immediate_error[now] || reg_rsp_rdata !== immediate_data[now]) begin
          fail($sformatf("response error %b data %08h, expected %b %08h", reg_rsp_error, reg_rsp_rdata, immediate_error[now],
                         immediate_data[now]));
        end
      end else if (tap_waiting && cycle >= tap_asked + REGISTER_DELAY && cycle <= tap_deadline) begin
        if (reg_rsp_error !== 1'b0 || reg_rsp_rdata !== tap_expected)
          fail($sformatf("TAP read answered error %b data %08h, expected 0 %08h", reg_rsp_error, reg_rsp_rdata, tap_expected));
        tap_waiting = 0;
        tap_cut = 0;
      end else begin
        fail($sformatf("response with no request waiting (error %b data %08h)", reg_rsp_error, reg_rsp_rdata));
      end
    end else begin
      if (reg_rsp_error !== 1'b0 || reg_rsp_rdata !== 32'h0)
        fail($sformatf("response outputs not low while reg_rsp_valid is low (error %b data %08h)", reg_rsp_error, reg_rsp_rdata));
      if (immediate_due[now]) fail("register response missing two cycles after its request");
    end
    if (tap_waiting && cycle >= tap_deadline) begin
      if (!tap_cut) fail($sformatf("TAP read not answered %0d cycles after its request", cycle - tap_asked));
      tap_waiting = 0;
      tap_cut = 0;
    end
    immediate_due[now] = 0;
  endfunction

  function automatic logic [39:0] random_bins();
    logic [39:0] value;
    for (int k = 0; k < 4; k++) value[10*k+:10] = 10'(int'($urandom % (2 * bins_range)) - bins_range);
    return value;
  endfunction

  function automatic logic [43:0] random_error();
    logic [43:0] value;
    for (int k = 0; k < 4; k++) value[11*k+:11] = 11'(int'($urandom % (2 * error_range)) - error_range);
    return value;
  endfunction

  // line k is driven in cycle vector_start + k, and butterfly line k + 8 leaves the top's output register
  function automatic void drive_vector();
    longint k;
    k = cycle - vector_start;
    bins_valid = 1'b0;
    bins_block_start = 1'b0;
    bins_data = '0;
    freq_error_valid = 1'b0;
    freq_error_block_start = 1'b0;
    freq_error_data = '0;
    if (k >= 0 && k < vector_cycles) begin
      {bins_valid, bins_block_start} = vector_bins[k][321:320];
      bins_data = vector_bins[k][39:0];
      {freq_error_valid, freq_error_block_start} = vector_error[k][353:352];
      freq_error_data = vector_error[k][43:0];
    end
  endfunction

  function automatic void check_vector();
    longint k;
    logic [353:0] line;
    k = cycle - vector_start + 2;
    if (k < 0 || k >= vector_cycles) return;
    line = vector_butterfly[k];
    if (butterfly_valid !== line[353] || (line[353] && (butterfly_block_start !== line[352] || butterfly_data !== line[43:0])))
      fail($sformatf("butterfly outputs %b %b %011h, the workload's partition 0 gives %b %b %011h", butterfly_valid,
                     butterfly_block_start, butterfly_data, line[353], line[352], line[43:0]));
  endfunction

  // next inputs, with junk on idle buses
  function automatic void drive_defaults();
    int now;
    now = int'(cycle % RING);
    reg_req_valid = 1'b0;
    if (!bus_hold) begin
      reg_req_write = 1'($urandom);
      reg_req_broadcast = 1'($urandom);
      reg_req_target = 3'($urandom);
      reg_req_addr = 12'($urandom);
      reg_req_wdata = $urandom;
    end

    if (vector_on) begin
      drive_vector();
      return;
    end

    bins_valid = 1'b0;
    bins_block_start = 1'($urandom);
    bins_data = 40'({$urandom, $urandom});
    if (bins_on && (bins_beat != 0 || !bins_stop)) begin
      if (int'($urandom % 100) >= gap_percent) begin
        bins_valid = 1'b1;
        bins_block_start = bins_beat == 0 && !start_withheld;
        if (bins_beat == 0) start_withheld = 0;
        bins_data = random_bins();
        bins_beat = (bins_beat + 1) % 32;
      end
    end

    freq_error_valid = 1'b0;
    freq_error_block_start = 1'($urandom);
    freq_error_data = 44'({$urandom, $urandom});
    if (neighbor_valid[now]) begin
      freq_error_valid = 1'b1;
      freq_error_block_start = neighbor_start[now];
      freq_error_data = random_error();
    end
    neighbor_valid[now] = 0;
    neighbor_start[now] = 0;
  endfunction

  // the reference reads the inputs at the rising edge, and outputs are checked and inputs driven at the falling edge
  event cycle_done;
  bit running;

  always @(posedge core_clk) begin
    if (running) model_cycle();
  end

  always @(negedge core_clk) begin
    if (running) begin
      cycle++;
      check_outputs();
      if (vector_on) check_vector();
      drive_defaults();
      -> cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  // requests, one at a time
  task automatic request(input bit write, input bit broadcast, input int target, input logic [11:0] address,
                         input logic [31:0] data);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_broadcast = broadcast;
    reg_req_target = 3'(target);
    reg_req_addr = address;
    reg_req_wdata = data;
    step();
  endtask

  task automatic settle_request();
    while (tap_waiting) step();
    run_cycles(REGISTER_DELAY);
  endtask

  task automatic write_own(input logic [11:0] address, input logic [31:0] data);
    request(1, 0, int'(partition_id), address, data);
    settle_request();
  endtask

  // with test_mode high the configuration registers load from the bus in every cycle, so a held bus carries their values
  task automatic read_own(input logic [11:0] address);
    bit mapped;
    request(0, 0, int'(partition_id), address, bus_hold ? model_read(address, mapped) : $urandom);
    settle_request();
  endtask

  // the partition registers rst_n on entry, so inputs count from the second cycle with rst_n high
  task automatic reset_partition(input int length);
    rst_n = 1'b0;
    run_cycles(length);
    rst_n = 1'b1;
    step();
  endtask

  task automatic wait_initialization();
    run_cycles(INIT_SETTLE);
    halted = 0;
  endtask

  task automatic stop_bins();
    bins_stop = 1;
    while (bins_beat != 0) step();
    bins_on = 0;
    bins_stop = 0;
    run_cycles(BUTTERFLY_DELAY + 2);
  endtask

  // an enable write is kept away from stream events, because their order is not specified
  function automatic bit events_ahead(input int count);
    if (cycle - last_stream_event < 4) return 1;
    if (freq_error_valid && freq_error_block_start) return 1;
    if (bins_valid && bins_block_start) return 1;
    if (bins_on && (bins_beat == 0 || bins_beat >= 32 - count)) return 1;
    for (int k = 0; k <= count; k++) if (neighbor_start[int'((cycle + k) % RING)]) return 1;
    if (receiving >= 0 && sel_count[receiving] >= 32 - count) return 1;
    for (int h = 0; h < 4; h++) if (sel_state[h] == SEL_WAITING && sel_butterfly[h] + error_offset <= cycle + count) return 1;
    return 0;
  endfunction

  task automatic write_when_quiet(input logic [11:0] address, input logic [31:0] data);
    while (events_ahead(5)) step();
    write_own(address, data);
  endtask

  // the update in its passes completes and the rest are cancelled
  task automatic drain_updates();
    write_when_quiet(UPDATE_CONTROL, 32'd0);
    while (model_busy()) step();
    stop_bins();
    run_cycles(8);
  endtask

  task automatic read_all_taps();
    for (int shadow = 0; shadow < 2; shadow++)
      for (int s = 0; s < 32; s++)
        for (int k = 0; k < 4; k++) read_own(tap_offset(shadow, s, k));
  endtask

  task automatic read_status_registers();
    for (int offset = 0; offset <= 'h28; offset += 4) read_own(12'(offset));
  endtask

  task automatic start_traffic(input int gaps, input bit neighbor);
    gap_percent = gaps;
    neighbor_on = neighbor;
    bins_beat = 0;
    bins_on = 1;
  endtask

  // tests

  task automatic test_registers();
    int ids [4] = '{0, 5, 2, 7};
    int other;
    logic [31:0] value;

    foreach (ids[i]) begin
      partition_id = 3'(ids[i]);
      reset_partition(3);
      read_own(UPDATE_STATUS);
      wait_initialization();
      read_status_registers();

      // unmapped words
      for (int offset = 'h2c; offset < 'h800; offset += 'h1d4) read_own(12'(offset));
      read_own(12'hc00);
      read_own(12'hffc);
      write_own(12'h02c, $urandom);
      write_own(12'hd10, $urandom);

      // field widths and low address bits
      write_own(UPDATE_CONTROL, 32'hffff_fffe);
      write_own(BUTTERFLY_STEP | 12'h3, 32'habcd_ef3a);
      write_own(ERROR_OFFSET | 12'h1, 32'h0000_0123);
      read_status_registers();
      write_own(UPDATE_CONTROL, 32'h0000_0001);
      read_own(UPDATE_CONTROL | 12'h2);
      write_own(UPDATE_CONTROL, 32'h0000_0000);

      // read-only words
      for (int offset = 'hc; offset <= 'h28; offset += 4) if (offset != 'h24) write_own(12'(offset), 32'hffff_ffff);
      write_own(tap_offset(0, 3, 1), 32'h1234_5678);
      write_own(tap_offset(1, 30, 2), 32'h8765_4321);
      read_status_registers();

      // requests for other partitions
      for (int k = 1; k < 8; k++) begin
        other = (ids[i] + k) % 8;
        request(1, 0, other, ERROR_OFFSET, $urandom);
        run_cycles(4);
        request(0, 0, other, ERROR_OFFSET, $urandom);
        run_cycles(4);
        request(0, 0, other, tap_offset(k % 2, 5 * k, k % 4), $urandom);
        run_cycles(TAP_READ_LIMIT);
      end
      read_own(ERROR_OFFSET);

      // broadcasts, answered by partition 0 whatever the target
      for (int k = 0; k < 8; k++) begin
        value = $urandom;
        request(1, 1, k, ERROR_OFFSET, value);
        settle_request();
        run_cycles(2);
        request(0, 1, k, ERROR_OFFSET, $urandom);
        settle_request();
        run_cycles(2);
        request(0, 1, 7 - k, tap_offset(k % 2, 4 * k + 1, 3 - k % 4), $urandom);
        settle_request();
        run_cycles(TAP_READ_LIMIT);
        request(0, 1, k, 12'h030, $urandom);
        settle_request();
        run_cycles(2);
      end
      read_own(ERROR_OFFSET);

      // taps after initialization
      for (int s = 0; s < 32; s += 5)
        for (int k = 0; k < 4; k++) begin
          read_own(tap_offset(0, s, k));
          read_own(tap_offset(1, 31 - s, k));
        end
    end
  endtask

  // updates and swaps over continuous and gapped blocks
  task automatic test_update();
    int swaps;

    partition_id = 3'd3;
    reset_partition(2);
    wait_initialization();
    bins_range = 512;
    error_range = 1024;
    write_own(BUTTERFLY_STEP, 32'd0);
    write_own(ERROR_OFFSET, 32'd9);
    write_own(UPDATE_CONTROL, 32'd1);
    read_status_registers();

    start_traffic(0, 1);
    run_cycles(32 * 9);
    read_status_registers();

    // a step written during the passes applies from the next update on
    for (int k = 1; k <= 3; k++) begin
      while (pass_slot < 0 || pass_index != k % 2 || next_beat < 8 || next_beat > 20) step();
      write_when_quiet(BUTTERFLY_STEP, 32'(k));
      run_cycles(32 * 2);
    end
    write_when_quiet(BUTTERFLY_STEP, 32'd0);
    gap_percent = 20;
    run_cycles(32 * 8);
    gap_percent = 0;
    drain_updates();
    read_status_registers();
    read_all_taps();

    // full-scale bins
    write_own(BUTTERFLY_STEP, 32'd3);
    write_own(UPDATE_CONTROL, 32'd1);
    start_traffic(0, 1);
    run_cycles(32 * 10);
    drain_updates();
    read_status_registers();

    // reads of both sets while beats flow and after, with each set active in turn
    start_traffic(10, 0);
    run_cycles(40);
    reads_while_beats();
    stop_bins();
    read_all_taps();
    start_traffic(0, 1);
    swaps = update_count;
    single_update();
    if (update_count != swaps + 1) fail($sformatf("%0d swaps where one was meant", update_count - swaps));
    reads_while_beats();
    stop_bins();
    read_all_taps();
  endtask

  task automatic reads_while_beats();
    for (int k = 0; k < 32; k++) begin
      request(0, 0, int'(partition_id), tap_offset((k / 4) % 2, (7 * k + 3) % 32, k % 4), $urandom);
      settle_request();
    end
  endtask

  // exactly one more swap: the enable is cleared once the first update's passes have started
  task automatic single_update();
    write_when_quiet(UPDATE_CONTROL, 32'd1);
    while (pass_slot < 0) step();
    write_when_quiet(UPDATE_CONTROL, 32'd0);
    while (model_busy()) step();
  endtask

  // resets in mid-traffic
  task automatic test_reset();
    partition_id = 3'd6;
    reset_partition(1);
    wait_initialization();
    bins_range = 300;
    error_range = 600;
    write_own(BUTTERFLY_STEP, 32'd2);
    write_own(ERROR_OFFSET, 32'd40);
    write_own(UPDATE_CONTROL, 32'd1);
    start_traffic(0, 1);
    run_cycles(32 * 7 + 5);
    read_own(UPDATE_STATUS);

    for (int round = 0; round < 3; round++) begin
      // read cut by the reset
      request(0, 0, int'(partition_id), tap_offset(0, (next_beat + 20) % 32, round), $urandom);
      run_cycles(4);
      reset_partition(round == 2 ? 4 : 1);
      bins_on = 0;
      neighbor_on = 0;

      // first cycle after the reset
      read_own(UPDATE_CONTROL);
      read_own(ERROR_OFFSET);

      // block start and TAP read during initialization
      bins_beat = 0;
      bins_on = 1;
      run_cycles(6);
      bins_on = 0;
      request(0, 0, int'(partition_id), tap_offset(1, 9 + round, 2), $urandom);
      settle_request();
      wait_initialization();
      run_cycles(100);
      read_status_registers();

      write_own(BUTTERFLY_STEP, 32'd1);
      write_own(ERROR_OFFSET, 32'(20 + 30 * round));
      write_own(UPDATE_CONTROL, 32'd1);
      start_traffic(round == 1 ? 15 : 0, 1);
      run_cycles(32 * 6 + 11 * round);
    end
    gap_percent = 0;
    drain_updates();
    read_status_registers();
    read_all_taps();
  endtask

  // memory test, idle and in mid-update
  task automatic test_bist();
    longint started;

    partition_id = 3'd1;
    reset_partition(2);
    wait_initialization();
    read_own(BIST_STATUS);

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        bins_range = 400;
        error_range = 900;
        write_own(ERROR_OFFSET, 32'd70);
        write_own(UPDATE_CONTROL, 32'd1);
        start_traffic(0, 1);
        run_cycles(32 * 9);
        stop_bins();
        neighbor_on = 0;
        run_cycles(120);
        read_status_registers();
      end

      write_own(BIST_CONTROL, 32'h1);
      started = cycle;
      read_own(UPDATE_STATUS);
      read_own(BIST_STATUS);
      read_own(CANCEL_COUNT);

      // inputs while the test runs
      run_cycles(60);
      bins_beat = 0;
      bins_on = 1;
      run_cycles(40);
      bins_on = 0;
      write_own(BIST_CONTROL, 32'h1);
      request(0, 0, int'(partition_id), tap_offset(round, 17, 1), $urandom);
      while (tap_waiting && cycle - started < BIST_LIMIT) step();

      // the TAP read waits for the test and the initialization after it
      bist_running = 0;
      bist_status = BIST_PASSED;
      halted = 0;
      run_cycles(4);
      read_status_registers();
      read_all_taps();
    end

    // equalizing after the test
    write_own(UPDATE_CONTROL, 32'd1);
    start_traffic(0, 1);
    run_cycles(32 * 8);
    drain_updates();
    read_status_registers();
  endtask

  // at the largest round trip both error slots are busy. A withheld error block puts history slot 3 on
  // error slot 0, and clearing the enable then must free that error slot for the traffic that follows.
  task automatic test_error_slots();
    partition_id = 3'd4;
    reset_partition(2);
    wait_initialization();
    bins_range = 500;
    error_range = 700;
    write_own(BUTTERFLY_STEP, 32'd5);
    write_own(ERROR_OFFSET, 32'd128);
    write_own(UPDATE_CONTROL, 32'd1);
    withheld = '{4, 16};
    start_traffic(0, 1);
    run_cycles(32 * 11);
    write_when_quiet(UPDATE_CONTROL, 32'd0);
    run_cycles(32 * 2);
    write_when_quiet(UPDATE_CONTROL, 32'd1);
    run_cycles(32 * 16);
    read_status_registers();
    drain_updates();
    read_status_registers();
  endtask

  // past 8,192 swaps
  task automatic test_sustained();
    partition_id = 3'd7;
    reset_partition(2);
    wait_initialization();
    bins_range = 512;
    error_range = 64;
    write_own(BUTTERFLY_STEP, 32'd9);
    write_own(ERROR_OFFSET, 32'd0);
    write_own(UPDATE_CONTROL, 32'd1);
    start_traffic(0, 1);
    for (int round = 0; round < 17; round++) begin
      run_cycles(32 * 2 * 512 - 40);
      read_own(UPDATE_COUNT);
      read_own(SKIP_COUNT);
    end
    drain_updates();
    read_status_registers();
    if (update_count < 8200) fail($sformatf("only %0d swaps in the sustained run", update_count));
  endtask

  // the top's workload as partition 0 sees it: full-rate random QPSK with the tap update enabled
  function automatic bit skipped_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "/" || line[i] == "#") return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 0;
    end
    return 1;
  endfunction

  function automatic int vector_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    count = 0;
    while ($fgets(line, fd) > 0) if (!skipped_line(line)) count++;
    $fclose(fd);
    if (count > VECTOR_LINES) fail($sformatf("%s has %0d lines, more than the bench holds", path, count));
    return count;
  endfunction

  task automatic test_workload();
    string folder;
    string line;
    string keyword;
    int fd;
    int fields;
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] write_address [$];
    logic [31:0] write_data [$];
    logic [15:0] read_address [$];
    logic [31:0] read_data [$];
    bit mapped;
    logic [31:0] value;

    folder = "tests/cases/workload/";
    vector_cycles = -1;
    vector_drain = 0;
    fd = $fopen({folder, "config.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "config.txt"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (skipped_line(line)) continue;
      fields = $sscanf(line, "%s %h %h", keyword, first, second);
      if (keyword == "W" && fields == 3) begin
        write_address.push_back(first[15:0]);
        write_data.push_back(second);
      end else if (keyword == "CYCLES" && $sscanf(line, "%s %d", keyword, first) == 2) begin
        vector_cycles = int'(first);
      end else if (keyword == "DRAIN" && $sscanf(line, "%s %d", keyword, first) == 2) begin
        vector_drain = int'(first);
      end else begin
        fail({"unparsed line in config.txt: ", line});
      end
    end
    $fclose(fd);
    if (vector_cycles < 0) fail("no CYCLES line in config.txt");

    fd = $fopen({folder, "final.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "final.txt"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (skipped_line(line)) continue;
      fields = $sscanf(line, "%s %h %h", keyword, first, second);
      if (keyword == "R" && fields == 3) begin
        if (first[15:12] == PARTITION_BASE[15:12]) begin
          read_address.push_back(first[15:0]);
          read_data.push_back(second);
        end
      end else begin
        fail({"unparsed line in final.txt: ", line});
      end
    end
    $fclose(fd);

    if (vector_lines({folder, "bins.hex"}) < vector_cycles || vector_lines({folder, "freq_error.hex"}) < vector_cycles ||
        vector_lines({folder, "butterfly.hex"}) < vector_cycles)
      fail($sformatf("workload stream files shorter than CYCLES %0d", vector_cycles));
    if (read_address.size() == 0) fail("final.txt reads nothing of partition 0");
    if (failures != 0) return;
    $readmemh({folder, "bins.hex"}, vector_bins, 0, vector_cycles - 1);
    $readmemh({folder, "freq_error.hex"}, vector_error, 0, vector_cycles - 1);
    $readmemh({folder, "butterfly.hex"}, vector_butterfly, 0, vector_cycles - 1);

    partition_id = 3'd0;
    bus_hold = 1;
    reset_partition(2);
    wait_initialization();

    // the top sends broadcast writes with target 0, and its own registers stay at the top
    foreach (write_address[i]) begin
      if (write_address[i][15:12] == BROADCAST_BASE[15:12]) begin
        request(1, 1, 0, write_address[i][11:0], write_data[i]);
        settle_request();
      end else if (write_address[i][15:12] == PARTITION_BASE[15:12]) begin
        write_own(write_address[i][11:0], write_data[i]);
      end
    end
    run_cycles(8);

    vector_start = cycle + 1;
    vector_on = 1;
    run_cycles(vector_cycles + vector_drain);
    vector_on = 0;

    foreach (read_address[i]) begin
      value = model_read(read_address[i][11:0], mapped);
      if (value !== read_data[i])
        fail($sformatf("reference gives %08h at %04h after the workload, the workload's final reads %08h", value,
                       read_address[i], read_data[i]));
      read_own(read_address[i][11:0]);
    end
    $display("workload: %0d stream cycles, %0d final reads of partition 0", vector_cycles, read_address.size());
  endtask

  // capture mode with scan_en low: every clock gate is open, and the partition must still equalize and update
  // as in func while the register bus holds its last request. Bins stop after a selected block and after the
  // block that follows it, so that the idle cycle after a last beat meets a history slot that waits.
  task automatic test_capture();
    partition_id = 3'd5;
    test_mode = 1'b1;
    bus_hold = 1;
    reset_partition(2);
    wait_initialization();
    bins_range = 512;
    error_range = 1024;
    write_own(BUTTERFLY_STEP, 32'd2);
    write_own(ERROR_OFFSET, 32'd24);
    write_own(UPDATE_CONTROL, 32'd1);
    read_status_registers();

    for (int round = 0; round < 2; round++) begin
      start_traffic(0, 1);
      run_cycles(32 * (4 + round) + 5);
      stop_bins();
      run_cycles(90);
    end
    start_traffic(25, 1);
    run_cycles(32 * 16);
    gap_percent = 0;
    drain_updates();
    read_status_registers();
    read_all_taps();
  endtask

  // early and missing block starts
  task automatic test_framing();
    partition_id = 3'd2;
    reset_partition(2);
    wait_initialization();
    bins_range = 512;
    error_range = 512;
    write_own(ERROR_OFFSET, 32'd0);
    write_own(UPDATE_CONTROL, 32'd1);
    start_traffic(0, 1);
    run_cycles(32 * 5 + 17);
    bins_beat = 0;
    run_cycles(32 * 3 + 9);
    while (bins_beat != 0) step();
    start_withheld = 1;
    run_cycles(32 * 3 + 5);
    read_status_registers();
    gap_percent = 25;
    run_cycles(32 * 6);
    while (bins_beat != 0) step();
    start_withheld = 1;
    run_cycles(32 * 5);
    gap_percent = 0;
    drain_updates();
    read_status_registers();
  endtask

  // TAP reads under 16-beat blocks, where every block start after the first is early and slots 16 to 31 are
  // never read, and then under scripted bins. Test cycles count from the first block start presented at bins_*.
  localparam int SHORT_BLOCK = 16;
  localparam int TAP_READ_BEATS = 32;
  localparam int CUT_ANSWER_DELAY = 2;
  localparam int SERVE_ANSWER_DELAY = 3;
  localparam int TAP_ANSWER_MARGIN = 3;
  localparam int ANSWER_QUIET = 4;

  // with a beat in every cycle the 32nd beat counted from a request in cycle n is in cycle n + 31, and a read
  // served there answers three cycles later
  localparam int TAP_ANSWER_LAST = TAP_READ_BEATS - 1 + SERVE_ANSWER_DELAY;

  longint short_origin;
  int answers;
  longint answer_cycle;
  logic answer_error;
  logic [31:0] answer_data;

  // latest answer of the read in flight
  bit bound_open;
  int bound_beats;
  longint read_bound;

  // scripted bins, one entry a cycle: framing error, valid, block start
  bit scripted;
  logic [2:0] script [$];
  int script_next;
  longint script_origin;

  function automatic longint short_cycle();
    return cycle - short_origin;
  endfunction

  function automatic longint next_block_start(input longint after);
    return (after / SHORT_BLOCK + 1) * SHORT_BLOCK;
  endfunction

  function automatic longint beat_after(input longint after, input int beat);
    longint when;
    when = (after / SHORT_BLOCK) * SHORT_BLOCK + beat;
    if (when <= after) when += SHORT_BLOCK;
    return when;
  endfunction

  // the start in test cycle 0 is the first one accepted, and every later one is early
  function automatic int early_starts(input longint through);
    return int'(through / SHORT_BLOCK);
  endfunction

  // A TAP read is decided by the first cycle without a beat or by its 32nd beat, counting from its request, and
  // answers at most three cycles after that beat was presented. Beats that the partition ignores after a missing
  // block start are counted as beats here, which gives the later of the two possible bounds.
  function automatic void track_bound();
    if (!bound_open) return;
    if (bins_valid === 1'b1) bound_beats++;
    if (bins_valid !== 1'b1 || bound_beats == TAP_READ_BEATS) begin
      bound_open = 0;
      read_bound = short_cycle() + SERVE_ANSWER_DELAY;
    end
  endfunction

  // beat 16 is turned into the next block start before it is driven
  function automatic void short_observe();
    if (bins_beat == SHORT_BLOCK) bins_beat = 0;
    if (reg_rsp_valid === 1'b1) begin
      answers++;
      answer_cycle = short_cycle();
      answer_error = reg_rsp_error;
      answer_data = reg_rsp_rdata;
    end
    track_bound();
  endfunction

  // the generator is off, so the entry replaces the idle bins that it drove
  function automatic void present_script();
    logic [2:0] entry;
    entry = script_next < script.size() ? script[script_next] : 3'b000;
    script_next++;
    bins_valid = entry[1];
    bins_block_start = entry[0];
    if (entry[1]) bins_data = random_bins();
  endfunction

  task automatic short_step();
    step();
    if (scripted) present_script();
    short_observe();
  endtask

  task automatic short_until(input longint when);
    while (short_cycle() < when) short_step();
  endtask

  task automatic short_read(input logic [11:0] address, output longint asked);
    asked = short_cycle();
    bound_open = address >= 12'h800 && address <= 12'hbfc;
    bound_beats = 0;
    read_bound = asked + REGISTER_DELAY;
    track_bound();
    request(0, 0, int'(partition_id), address, $urandom);
    if (scripted) present_script();
    short_observe();
  endtask

  // the reference serves every TAP read, so a cut read is handed to the register responses with its error answer
  function automatic void expect_cut(input longint due);
    int slot;
    slot = int'((short_origin + due) % RING);
    tap_waiting = 0;
    immediate_due[slot] = 1;
    immediate_error[slot] = 1'b1;
    immediate_data[slot] = 32'h0;
    immediate_asked[slot] = short_origin + due - REGISTER_DELAY;
    immediate_windowed[slot] = 0;
  endfunction

  task automatic wait_answer(input string what, input longint asked, input int count);
    while (answers < count && (bound_open || short_cycle() < read_bound + TAP_ANSWER_MARGIN)) short_step();
    if (answers < count) begin
      fail($sformatf("watchdog: %s requested in test cycle %0d has no answer by test cycle %0d, %0d past its bound",
                     what, asked, short_cycle(), TAP_ANSWER_MARGIN));
      finish_run();
    end
    $display("cut_read: %s requested in test cycle %0d, answered in test cycle %0d with error %b data %08h", what,
             asked, answer_cycle, answer_error, answer_data);
    if (!bound_open && answer_cycle > read_bound)
      fail($sformatf("%s answered in test cycle %0d, after test cycle %0d that the bins since its request allow",
                     what, answer_cycle, read_bound));
  endtask

  function automatic void check_answer(input string what, input longint due, input logic error,
                                       input logic [31:0] data);
    if (due >= 0 && answer_cycle != due)
      fail($sformatf("%s answered in test cycle %0d, expected in test cycle %0d", what, answer_cycle, due));
    if (answer_error !== error || answer_data !== data)
      fail($sformatf("%s answered error %b data %08h, expected %b %08h", what, answer_error, answer_data, error, data));
  endfunction

  // one read alone on the bus at the given beat of a block, then no other answer until its bound
  task automatic short_tap_read(input string what, input int beat, input logic [11:0] address, input bit cut,
                                input int latest, input logic [31:0] data);
    longint asked;
    longint due;
    int previous;

    previous = answers;
    short_until(beat_after(short_cycle(), beat));
    short_read(address, asked);
    if (cut) begin
      due = next_block_start(asked) + CUT_ANSWER_DELAY;
      expect_cut(due);
    end else if (address[9]) begin
      due = asked + SERVE_ANSWER_DELAY;
    end else begin
      due = beat_after(asked - 1, int'(address[8:4])) + SERVE_ANSWER_DELAY;
    end
    wait_answer(what, asked, previous + 1);
    check_answer(what, due, cut, cut ? 32'h0 : data);
    if (latest >= 0 && answer_cycle > asked + latest)
      fail($sformatf("%s answered in test cycle %0d, more than %0d cycles after its request", what, answer_cycle,
                     latest));
    short_until(asked + TAP_ANSWER_LAST + TAP_ANSWER_MARGIN);
    if (answers != previous + 1) fail($sformatf("%s got %0d answers", what, answers - previous));
  endtask

  // script entries are appended, and each call returns the index of its first entry
  function automatic int script_beats(input int count, input bit start, input bit framing);
    int first;
    first = script.size();
    for (int k = 0; k < count; k++) script.push_back({framing && k == 0, 1'b1, start && k == 0});
    return first;
  endfunction

  // block_start is high in a gap, where it must be ignored
  function automatic int script_gap();
    script.push_back(3'b001);
    return script.size() - 1;
  endfunction

  function automatic longint script_cycle(input int index);
    return script_origin + index;
  endfunction

  function automatic int script_framing_errors(input int last);
    int count;
    count = 0;
    for (int k = 0; k <= last && k < script.size(); k++) count += int'(script[k][2]);
    return count;
  endfunction

  // one read presented with the given script entry, answered in the due cycle or, where the specification
  // leaves two outcomes, in the alternative one
  task automatic script_read(input string what, input int index, input logic [11:0] address, input longint due,
                             input longint alternative, input logic error, input logic [31:0] data);
    longint asked;
    int previous;

    if (short_cycle() > script_cycle(index)) begin
      fail($sformatf("%s skipped, its test cycle %0d passed while the read before it was waiting", what,
                     script_cycle(index)));
      return;
    end
    short_until(script_cycle(index));
    previous = answers;
    short_read(address, asked);
    if (error) expect_cut(due);
    wait_answer(what, asked, previous + 1);
    if (alternative >= 0)
      $display("cut_read: %s answered %0d cycles after its request, %s", what, answer_cycle - asked,
               answer_cycle == alternative ? "served by a cycle without an accepted beat" : "not by the ignored beats");
    check_answer(what, answer_cycle == alternative ? alternative : due, error, data);
    short_until(answer_cycle + ANSWER_QUIET);
    if (answers != previous + 1) fail($sformatf("%s got %0d answers", what, answers - previous));
  endtask

  task automatic script_count_read(input int index, input int framing_base);
    script_read("FRAMING_COUNT read", index, FRAMING_COUNT, script_cycle(index) + REGISTER_DELAY, -1, 1'b0,
                32'(framing_base + script_framing_errors(index)));
  endtask

  task automatic test_cut_read();
    longint asked;
    longint count_asked;
    longint due;
    logic [31:0] status;
    int polls;
    int previous;
    int framing_base;
    int whole_block;
    int next_block;
    int meeting_start;
    int later_start;
    int slot_zero_start;
    int missed_start;
    int missing_block;
    int ignored_first;
    int after_missing;
    int ignored_second;
    int after_second;
    int gap_block;
    int gap;
    int gapped_start;
    int cutting_start;
    int gap_request;
    int start_after_gap;

    partition_id = 3'd1;
    reset_partition(2);
    wait_initialization();

    // initialization done
    polls = 0;
    do begin
      request(0, 0, int'(partition_id), UPDATE_STATUS, $urandom);
      step();
      status = reg_rsp_valid === 1'b1 ? reg_rsp_rdata : 32'h2;
      step();
      polls++;
    end while (status[1] !== 1'b0 && polls < 20);
    if (status[1] !== 1'b0) begin
      fail($sformatf("UPDATE_STATUS.init_busy still 1 after %0d reads", polls));
      finish_run();
    end

    // beats in every cycle and a block start every 16
    answers = 0;
    bound_open = 0;
    scripted = 0;
    start_traffic(0, 0);
    short_origin = cycle + 1;
    $display("cut_read: test cycle 0 is bench cycle %0d, the first block start at bins_*", short_origin);
    short_until(100);

    // active Hxx of slot 20, cut by the early block start in test cycle 112
    short_read(tap_offset(0, 20, 0), asked);
    due = next_block_start(asked) + CUT_ANSWER_DELAY;
    expect_cut(due);
    wait_answer("active Hxx read of slot 20", asked, 1);
    check_answer("active Hxx read of slot 20", due, 1'b1, 32'h0);

    // next access in the cycle after the error answer
    short_step();
    short_read(FRAMING_COUNT, count_asked);
    wait_answer("FRAMING_COUNT read", count_asked, 2);
    check_answer("FRAMING_COUNT read", count_asked + REGISTER_DELAY, 1'b0, 32'(early_starts(count_asked)));
    short_until(asked + TAP_ANSWER_LAST + TAP_ANSWER_MARGIN);
    if (answers != 2) fail($sformatf("%0d answers to the cut TAP read and the FRAMING_COUNT read after it", answers));

    // served reads and a second cut
    short_tap_read("active Hxx read of slot 5 at beat 1", 1, tap_offset(0, 5, 0), 0, -1, TAP_ONE);
    short_tap_read("active Hyy read of slot 5 at beat 10", 10, tap_offset(0, 5, 3), 1, -1, 32'h0);
    short_tap_read("active Hyy read of slot 0 at beat 8", 8, tap_offset(0, 0, 3), 0, -1, TAP_ONE);
    // a shadow read waits for no beat, and it may take one cycle more than a register for the macro read
    short_tap_read("shadow Hxx read of slot 20 at beat 4", 4, tap_offset(1, 20, 0), 0, REGISTER_DELAY + 1, TAP_ONE);

    // count after all the reads
    short_until(beat_after(short_cycle(), 8));
    previous = answers;
    short_read(FRAMING_COUNT, count_asked);
    wait_answer("FRAMING_COUNT read", count_asked, previous + 1);
    check_answer("FRAMING_COUNT read", count_asked + REGISTER_DELAY, 1'b0, 32'(early_starts(count_asked)));

    // The script takes over after beat 15 of a 16-beat block, so its first block start is early. It must be
    // built whole before it runs, because its entries are taken one a cycle.
    short_until(next_block_start(short_cycle()) - 1);
    bins_on = 0;
    framing_base = early_starts(short_cycle());
    script.delete();
    script_next = 0;
    script_origin = short_cycle() + 1;
    scripted = 1;

    // whole blocks
    void'(script_beats(TAP_READ_BEATS, 1, 1));
    whole_block = script_beats(TAP_READ_BEATS, 1, 0);
    next_block = script_beats(TAP_READ_BEATS, 1, 0);

    // early starts around a request
    void'(script_beats(20, 1, 0));
    meeting_start = script_beats(TAP_READ_BEATS, 1, 1);
    void'(script_beats(12, 1, 0));
    later_start = script_beats(SHORT_BLOCK, 1, 1);
    slot_zero_start = script_beats(SHORT_BLOCK, 1, 1);
    missed_start = script_beats(TAP_READ_BEATS, 1, 1);

    // missing block starts
    missing_block = script_beats(TAP_READ_BEATS, 1, 0);
    ignored_first = script_beats(6, 0, 1);
    after_missing = script_beats(TAP_READ_BEATS, 1, 0);
    ignored_second = script_beats(8, 0, 1);
    after_second = script_beats(TAP_READ_BEATS, 1, 0);

    // 16-beat blocks with gaps
    gap_block = script_beats(9, 1, 0);
    gap = script_gap();
    void'(script_beats(7, 0, 0));
    gapped_start = script_beats(5, 1, 1);
    void'(script_gap());
    void'(script_beats(11, 0, 0));
    cutting_start = script_beats(12, 1, 1);
    gap_request = script_gap();
    void'(script_beats(10, 1, 1));
    void'(script_gap());
    start_after_gap = script_beats(SHORT_BLOCK, 1, 1);
    $display("cut_read: script of %0d cycles from test cycle %0d, %0d early or missing block starts before it",
             script.size(), script_origin, framing_base);

    // slot 5 asked with the beat of slot 6 waits for the 32nd beat
    script_read("active Hxx read of slot 5 with the beat of slot 6", whole_block + 6, tap_offset(0, 5, 0),
                script_cycle(next_block + 5) + SERVE_ANSWER_DELAY, -1, 1'b0, TAP_ONE);
    script_count_read(next_block + 16, framing_base);

    // a request that meets an early block start at the partition's ports is cut by it, unless it asks for slot 0
    script_read("active Hxx read of slot 20 with an early block start", meeting_start, tap_offset(0, 20, 0),
                script_cycle(meeting_start) + CUT_ANSWER_DELAY, -1, 1'b1, 32'h0);
    script_read("active Hyy read of slot 20 the cycle before an early block start", later_start - 1,
                tap_offset(0, 20, 3), script_cycle(later_start) + CUT_ANSWER_DELAY, -1, 1'b1, 32'h0);
    script_read("active Hyy read of slot 0 with an early block start", slot_zero_start, tap_offset(0, 0, 3),
                script_cycle(slot_zero_start) + SERVE_ANSWER_DELAY, -1, 1'b0, TAP_ONE);
    script_read("active Hxx read of slot 20 the cycle after an early block start", missed_start + 1,
                tap_offset(0, 20, 0), script_cycle(missed_start + 20) + SERVE_ANSWER_DELAY, -1, 1'b0, TAP_ONE);
    script_count_read(missed_start + 28, framing_base);

    // ignored beats after a missing block start, either free cycles or beats that do not serve
    script_read("active Hxx read of slot 10 waiting at a missing block start", missing_block + 20,
                tap_offset(0, 10, 0), script_cycle(after_missing + 10) + SERVE_ANSWER_DELAY,
                script_cycle(ignored_first) + SERVE_ANSWER_DELAY, 1'b0, TAP_ONE);
    script_read("active Hyy read of slot 3 among ignored beats", ignored_second + 2, tap_offset(0, 3, 3),
                script_cycle(after_second + 3) + SERVE_ANSWER_DELAY,
                script_cycle(ignored_second + 2) + SERVE_ANSWER_DELAY, 1'b0, TAP_ONE);
    script_count_read(after_second + 18, framing_base);

    // a gap serves a waiting read from the cycle of its request on, and only then
    script_read("active Hxx read of slot 20 before a gap", gap_block + 4, tap_offset(0, 20, 0),
                script_cycle(gap) + SERVE_ANSWER_DELAY, -1, 1'b0, TAP_ONE);
    script_read("active Hyy read of slot 20 the cycle after a gap", gapped_start + 6, tap_offset(0, 20, 3),
                script_cycle(cutting_start) + CUT_ANSWER_DELAY, -1, 1'b1, 32'h0);
    script_read("active Hxx read of slot 20 in a gap before an early block start", gap_request,
                tap_offset(0, 20, 0), script_cycle(gap_request) + SERVE_ANSWER_DELAY, -1, 1'b0, TAP_ONE);
    script_read("active Hyy read of slot 20 with an early block start after a gap", start_after_gap,
                tap_offset(0, 20, 3), script_cycle(start_after_gap) + CUT_ANSWER_DELAY, -1, 1'b1, 32'h0);
    script_count_read(start_after_gap + 8, framing_base);

    // the last block is 16 beats too
    short_until(script_cycle(script.size()));
    scripted = 0;
    run_cycles(BUTTERFLY_DELAY + 2);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    cycle = 0;
    failures = 0;
    watchdog_cycles = test_name == "sustained" ? 600000 : 40000;
    previous_rst_n = 1'b0;
    last_config_write = -1000;
    last_stream_event = -1000;
    tap_waiting = 0;
    tap_cut = 0;
    reset_end = 0;
    outputs_known_from = -1;
    responses_seen = 0;
    bins_on = 0;
    bins_stop = 0;
    neighbor_on = 0;
    gap_percent = 0;
    withheld = '{-1, -1};
    start_withheld = 0;
    vector_on = 0;
    bus_hold = 0;
    vector_start = 0;
    bins_range = 512;
    error_range = 1024;
    for (int k = 0; k < RING; k++) begin
      exp_valid[k] = 0;
      exp_start[k] = 0;
      exp_data[k] = '0;
      immediate_due[k] = 0;
      neighbor_valid[k] = 0;
      neighbor_start[k] = 0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
    partition_id = 3'd0;
    rst_n = 1'b0;
    model_reset();
    drive_defaults();
    @(negedge core_clk);
    running = 1;
    step();

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "update": test_update();
      "reset": test_reset();
      "bist": test_bist();
      "error_slots": test_error_slots();
      "framing": test_framing();
      "sustained": test_sustained();
      "capture": test_capture();
      "cut_read": test_cut_read();
      default: fail({"unknown test ", test_name});
    endcase

    run_cycles(10);
    if (tap_waiting) fail("TAP read still waiting at the end");
    $display("checked %0d responses over %0d cycles: %0d swaps, %0d drops, %0d skips, %0d cancels, %0d framing errors",
             responses_seen, cycle, update_count, drop_count, skip_count, cancel_count, framing_count);
    finish_run();
  end

endmodule
