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

  // next inputs, with junk on idle buses
  function automatic void drive_defaults();
    int now;
    now = int'(cycle % RING);
    reg_req_valid = 1'b0;
    reg_req_write = 1'($urandom);
    reg_req_broadcast = 1'($urandom);
    reg_req_target = 3'($urandom);
    reg_req_addr = 12'($urandom);
    reg_req_wdata = $urandom;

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

  task automatic read_own(input logic [11:0] address);
    request(0, 0, int'(partition_id), address, $urandom);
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

    // active reads while beats flow
    start_traffic(10, 0);
    run_cycles(40);
    for (int k = 0; k < 24; k++) begin
      request(0, 0, int'(partition_id), tap_offset(0, (7 * k + 3) % 32, k % 4), $urandom);
      settle_request();
    end
    stop_bins();
    read_all_taps();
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
      "registers": test_registers();
      "update": test_update();
      "reset": test_reset();
      "bist": test_bist();
      "error_slots": test_error_slots();
      "framing": test_framing();
      "sustained": test_sustained();
      default: fail({"unknown test ", test_name});
    endcase

    run_cycles(10);
    if (tap_waiting) fail("TAP read still waiting at the end");
    $display("checked %0d responses over %0d cycles: %0d swaps, %0d drops, %0d skips, %0d cancels, %0d framing errors",
             responses_seen, cycle, update_count, drop_count, skip_count, cancel_count, framing_count);
    finish_run();
  end

endmodule
