module update_control
  import dogwood_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // accepted bins beat, in the cycle of its tap read
  input  logic                     beat,
  input  logic                     beat_start,
  input  logic [4:0]               beat_slot,
  input  logic                     update_block,
  input  logic                     framing_error,
  input  logic [PART_BIN_BITS-1:0] bins_data,

  // registered error beat
  input  logic                     error_valid,
  input  logic                     error_start,
  input  logic [PART_OUT_BITS-1:0] error_data,

  // configuration
  input  logic                     enable,
  input  logic [3:0]               step,
  input  logic [7:0]               error_offset,
  input  logic                     bist_start,

  // history memory
  output logic                     history_write,
  output logic [6:0]               history_write_address,
  output logic [63:0]              history_write_data,
  output logic                     history_read,
  output logic [6:0]               history_read_address,

  // error memory
  output logic                     error_write,
  output logic [5:0]               error_write_address,
  output logic [63:0]              error_write_data,
  output logic                     error_read,
  output logic [5:0]               error_read_address,

  // pass beat to the gradient datapath
  output logic                     pass_beat,
  output logic [1:0]               pass_index,
  output logic [3:0]               pass_step,

  // events and status
  output logic                     swap,
  output logic                     drop_event,
  output logic                     skip_event,
  output logic [2:0]               cancel_events,
  output logic                     busy
);

  localparam logic [1:0] LAST_PASS = 2'(PASSES_PER_UPDATE - 1);

  // history slots
  logic [HISTORY_SLOTS-1:0]      slot_busy_q;
  logic [HISTORY_SLOTS-1:0]      slot_waiting_q;
  logic [HISTORY_SLOTS-1:0][8:0] slot_timer_q;

  // error slots
  logic [ERROR_SLOTS-1:0]        error_busy_q;
  logic [ERROR_SLOTS-1:0]        error_ready_q;
  logic [ERROR_SLOTS-1:0][1:0]   error_owner_q;
  logic                          older_ready_q;

  // error block being written
  logic                          fill_active_q;
  logic                          fill_slot_q;
  logic [4:0]                    fill_count_q;
  logic                          ready_pending_q;
  logic                          ready_slot_q;

  // update in its passes
  logic                          pass_active_q;
  logic                          pass_slot_q;
  logic [1:0]                    pass_index_q;
  logic [3:0]                    pass_step_q;

  // selected block being written to the history
  logic                          collect_active_q;
  logic [1:0]                    collect_slot_q;

  logic [HISTORY_SLOTS-1:0]      slot_busy_next;
  logic [HISTORY_SLOTS-1:0]      slot_waiting_next;
  logic [HISTORY_SLOTS-1:0][8:0] slot_timer_next;
  logic [ERROR_SLOTS-1:0]        error_busy_next;
  logic [ERROR_SLOTS-1:0]        error_ready_next;
  logic [ERROR_SLOTS-1:0][1:0]   error_owner_next;
  logic                          older_ready_next;
  logic                          fill_active_next;
  logic                          fill_slot_next;
  logic [4:0]                    fill_count_next;
  logic                          ready_pending_next;
  logic                          ready_slot_next;
  logic                          pass_active_next;
  logic                          pass_slot_next;
  logic [1:0]                    pass_index_next;
  logic [3:0]                    pass_step_next;
  logic                          collect_active_next;
  logic [1:0]                    collect_slot_next;

  logic [8:0]                    match_time;
  logic                          error_begin;
  logic                          short_block;
  logic [1:0]                    fill_owner;
  logic [HISTORY_SLOTS-1:0]      match;
  logic                          matched;
  logic [1:0]                    match_slot;
  logic [ERROR_SLOTS-1:0]        error_free;
  logic                          error_slot_free;
  logic                          pair_slot;
  logic                          paired;
  logic [HISTORY_SLOTS-1:0]      timeout;
  logic [1:0]                    passing_owner;
  logic [HISTORY_SLOTS-1:0]      cancel;
  logic [HISTORY_SLOTS-1:0]      free;
  logic                          selection_due;
  logic                          select;
  logic [1:0]                    select_slot;
  logic                          pass_live;
  logic [ERROR_SLOTS-1:0]        ready;
  logic                          pass_start;
  logic                          start_slot;
  logic                          current_slot;
  logic [1:0]                    current_index;
  logic [1:0]                    current_owner;
  logic                          pass_end;
  logic                          collect_now;
  logic [1:0]                    collect_slot;
  logic                          error_write_now;
  logic                          error_write_slot;
  logic [4:0]                    error_write_beat;

  // error block start, a short block in progress first, then the pairing
  assign match_time = {1'b0, error_offset} + 9'd8;
  assign error_begin = error_valid & error_start;
  assign short_block = error_begin & fill_active_q;
  assign fill_owner = error_owner_q[fill_slot_q];

  always_comb begin
    for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
      match[slot] = enable & slot_waiting_q[slot] & (slot_timer_q[slot] == match_time);
    end
    match_slot = 2'd0;
    for (int slot = HISTORY_SLOTS - 1; slot >= 0; slot--) begin
      if (match[slot]) begin
        match_slot = 2'(slot);
      end
    end
    for (int slot = 0; slot < ERROR_SLOTS; slot++) begin
      error_free[slot] = ~error_busy_q[slot] | (short_block & (fill_slot_q == 1'(slot)));
    end
  end

  assign matched = error_begin & (|match);
  assign error_slot_free = |error_free;
  assign pair_slot = ~error_free[0];
  assign paired = matched & error_slot_free;
  assign drop_event = error_begin & ~paired;

  // cancellations, counted
  assign passing_owner = error_owner_q[pass_slot_q];

  always_comb begin
    for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
      timeout[slot] = slot_waiting_q[slot] & (slot_timer_q[slot] >= match_time) & ~(matched & (match_slot == 2'(slot)));
      cancel[slot] = slot_busy_q[slot] & (timeout[slot] | (short_block & (fill_owner == 2'(slot))) | (matched & ~error_slot_free & (match_slot == 2'(slot))) | (~enable & ~(pass_active_q & (passing_owner == 2'(slot)))) | framing_error);
    end
  end

  assign cancel_events = bist_start ? 3'd0 : 3'(cancel[0]) + 3'(cancel[1]) + 3'(cancel[2]) + 3'(cancel[3]);

  // selection at beat 0, slots cancelled in this cycle included
  assign free = ~slot_busy_q | cancel;
  assign selection_due = beat_start & update_block & enable;
  assign select = selection_due & (|free);
  assign skip_event = selection_due & ~(|free);

  always_comb begin
    select_slot = 2'd0;
    for (int slot = HISTORY_SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        select_slot = 2'(slot);
      end
    end
  end

  // the oldest ready update starts its passes at beat 0 once no other is running
  assign pass_live = pass_active_q & ~cancel[passing_owner];

  always_comb begin
    for (int slot = 0; slot < ERROR_SLOTS; slot++) begin
      ready[slot] = error_ready_q[slot] & ~cancel[error_owner_q[slot]];
    end
  end

  assign pass_start = beat_start & ~pass_live & (|ready);
  assign start_slot = (&ready) ? older_ready_q : ready[1];
  assign current_slot = pass_start ? start_slot : pass_slot_q;
  assign current_index = pass_start ? 2'd0 : pass_index_q;
  assign current_owner = error_owner_q[current_slot];
  assign pass_beat = beat & (pass_live | pass_start);
  assign pass_index = current_index;
  assign pass_step = pass_start ? step : pass_step_q;
  assign pass_end = pass_beat & (beat_slot == 5'd31);
  assign swap = pass_end & (current_index == LAST_PASS);

  assign history_read = pass_beat;
  assign history_read_address = {current_owner, beat_slot};
  assign error_read = pass_beat;
  assign error_read_address = {current_slot, beat_slot};

  // history and error writes
  assign collect_now = beat & (beat_start ? select : collect_active_q & ~cancel[collect_slot_q]);
  assign collect_slot = beat_start ? select_slot : collect_slot_q;
  assign error_write_now = error_valid & (error_start ? paired : fill_active_q);
  assign error_write_slot = error_start ? pair_slot : fill_slot_q;
  assign error_write_beat = error_start ? 5'd0 : fill_count_q;

  // next state
  always_comb begin
    slot_busy_next = slot_busy_q;
    slot_waiting_next = slot_waiting_q;
    slot_timer_next = slot_timer_q;
    error_busy_next = error_busy_q;
    error_ready_next = error_ready_q;
    error_owner_next = error_owner_q;
    older_ready_next = older_ready_q;
    fill_active_next = fill_active_q;
    fill_slot_next = fill_slot_q;
    fill_count_next = fill_count_q;
    ready_pending_next = 1'b0;
    ready_slot_next = ready_slot_q;
    pass_active_next = pass_active_q;
    pass_slot_next = pass_slot_q;
    pass_index_next = pass_index_q;
    pass_step_next = pass_step_q;
    collect_active_next = collect_active_q;
    collect_slot_next = collect_slot_q;

    for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
      if (slot_waiting_q[slot]) begin
        slot_timer_next[slot] = slot_timer_q[slot] + 9'd1;
      end
    end

    // error beats
    if (error_begin) begin
      fill_active_next = 1'b0;
      if (paired) begin
        error_busy_next[pair_slot] = 1'b1;
        error_ready_next[pair_slot] = 1'b0;
        error_owner_next[pair_slot] = match_slot;
        slot_waiting_next[match_slot] = 1'b0;
        fill_active_next = 1'b1;
        fill_slot_next = pair_slot;
        fill_count_next = 5'd1;
      end
    end else if (error_valid && fill_active_q) begin
      fill_count_next = fill_count_q + 5'd1;
      if (fill_count_q == 5'd31) begin
        fill_active_next = 1'b0;
        ready_pending_next = 1'b1;
        ready_slot_next = fill_slot_q;
      end
    end

    // the last beat is in the memory one cycle after its write decision
    if (ready_pending_q && error_busy_q[ready_slot_q]) begin
      error_ready_next[ready_slot_q] = 1'b1;
      older_ready_next = error_ready_q[~ready_slot_q] ? ~ready_slot_q : ready_slot_q;
    end

    // cancellations
    for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
      if (cancel[slot]) begin
        slot_busy_next[slot] = 1'b0;
        slot_waiting_next[slot] = 1'b0;
        for (int error_slot = 0; error_slot < ERROR_SLOTS; error_slot++) begin
          if (error_busy_q[error_slot] && (error_owner_q[error_slot] == 2'(slot)) && !(paired && (pair_slot == 1'(error_slot)))) begin
            error_busy_next[error_slot] = 1'b0;
            error_ready_next[error_slot] = 1'b0;
          end
        end
        if ((fill_owner == 2'(slot)) && !error_begin) begin
          fill_active_next = 1'b0;
        end
        if (paired && (match_slot == 2'(slot))) begin
          error_busy_next[pair_slot] = 1'b0;
          fill_active_next = 1'b0;
        end
        if (passing_owner == 2'(slot)) begin
          pass_active_next = 1'b0;
        end
        if (collect_slot_q == 2'(slot)) begin
          collect_active_next = 1'b0;
        end
      end
    end

    // passes and the swap
    if (pass_start) begin
      pass_active_next = 1'b1;
      pass_slot_next = start_slot;
      pass_index_next = 2'd0;
      pass_step_next = step;
    end
    if (pass_end) begin
      pass_index_next = current_index + 2'd1;
    end
    if (swap) begin
      pass_active_next = 1'b0;
      slot_busy_next[current_owner] = 1'b0;
      error_busy_next[current_slot] = 1'b0;
      error_ready_next[current_slot] = 1'b0;
    end

    // selection
    if (beat_start) begin
      collect_active_next = select;
      collect_slot_next = select_slot;
    end
    if (select) begin
      slot_busy_next[select_slot] = 1'b1;
      slot_waiting_next[select_slot] = 1'b1;
      slot_timer_next[select_slot] = 9'd1;
    end

    // a memory test stops everything without counting
    if (bist_start) begin
      slot_busy_next = '0;
      slot_waiting_next = '0;
      error_busy_next = '0;
      error_ready_next = '0;
      fill_active_next = 1'b0;
      ready_pending_next = 1'b0;
      pass_active_next = 1'b0;
      collect_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
      slot_waiting_q <= '0;
      slot_timer_q <= '0;
      error_busy_q <= '0;
      error_ready_q <= '0;
      error_owner_q <= '0;
      older_ready_q <= 1'b0;
      fill_active_q <= 1'b0;
      fill_slot_q <= 1'b0;
      fill_count_q <= 5'd0;
      ready_pending_q <= 1'b0;
      ready_slot_q <= 1'b0;
      pass_active_q <= 1'b0;
      pass_slot_q <= 1'b0;
      pass_index_q <= 2'd0;
      pass_step_q <= 4'd0;
      collect_active_q <= 1'b0;
      collect_slot_q <= 2'd0;
    end else begin
      slot_busy_q <= slot_busy_next;
      slot_waiting_q <= slot_waiting_next;
      slot_timer_q <= slot_timer_next;
      error_busy_q <= error_busy_next;
      error_ready_q <= error_ready_next;
      error_owner_q <= error_owner_next;
      older_ready_q <= older_ready_next;
      fill_active_q <= fill_active_next;
      fill_slot_q <= fill_slot_next;
      fill_count_q <= fill_count_next;
      ready_pending_q <= ready_pending_next;
      ready_slot_q <= ready_slot_next;
      pass_active_q <= pass_active_next;
      pass_slot_q <= pass_slot_next;
      pass_index_q <= pass_index_next;
      pass_step_q <= pass_step_next;
      collect_active_q <= collect_active_next;
      collect_slot_q <= collect_slot_next;
    end
  end

  assign busy = |slot_busy_q;

  // write registers
  logic        history_write_q;
  logic [6:0]  history_address_q;
  logic [PART_BIN_BITS-1:0] history_data_q;
  logic        history_clk;
  logic        error_write_q;
  logic [5:0]  error_address_q;
  logic [PART_OUT_BITS-1:0] error_data_q;
  logic        error_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (collect_now),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_write_now),
    .test_enable (test_mode),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write_q <= 1'b0;
      error_write_q <= 1'b0;
    end else begin
      history_write_q <= collect_now;
      error_write_q <= error_write_now;
    end
  end

  always_ff @(posedge history_clk) begin
    history_address_q <= {collect_slot, beat_slot};
    history_data_q <= bins_data;
  end

  always_ff @(posedge error_clk) begin
    error_address_q <= {error_write_slot, error_write_beat};
    error_data_q <= error_data;
  end

  assign history_write = history_write_q;
  assign history_write_address = history_address_q;
  assign history_write_data = {{(64 - PART_BIN_BITS){1'b0}}, history_data_q};
  assign error_write = error_write_q;
  assign error_write_address = error_address_q;
  assign error_write_data = {{(64 - PART_OUT_BITS){1'b0}}, error_data_q};

endmodule
