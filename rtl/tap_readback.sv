module tap_readback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         halted,

  // TAP read request
  input  logic         request,
  input  logic         request_shadow,
  input  logic [4:0]   request_slot,
  input  logic [1:0]   request_tap,

  // butterfly reads and update writes that the active set's port serves first
  input  logic         beat,
  input  logic [4:0]   beat_slot,
  input  logic         update_in_flight,

  // read of its own
  output logic         read,
  output logic         read_shadow,
  output logic         read_high,
  output logic [4:0]   read_slot,

  // read data, one cycle after the read
  input  logic [127:0] active_word,
  input  logic [127:0] shadow_word,
  output logic         done,
  output logic [31:0]  data
);

  logic       pending_q;
  logic       shadow_q;
  logic [4:0] slot_q;
  logic [1:0] tap_q;
  logic       served_q;
  logic       served_shadow_q;
  logic [1:0] served_tap_q;

  logic       waiting;
  logic       want_shadow;
  logic [4:0] want_slot;
  logic [1:0] want_tap;
  logic       share;
  logic       serve;
  logic [127:0] word;

  assign waiting = pending_q | request;
  assign want_shadow = pending_q ? shadow_q : request_shadow;
  assign want_slot = pending_q ? slot_q : request_slot;
  assign want_tap = pending_q ? tap_q : request_tap;

  // the shadow set's port is free, the active set's is shared with the butterfly
  assign share = beat & (beat_slot == want_slot);
  assign serve = waiting & ~halted & (want_shadow | share | (~beat & ~update_in_flight));
  assign read = serve & (want_shadow | ~share);
  assign read_shadow = want_shadow;
  assign read_high = want_tap[1];
  assign read_slot = want_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      served_q <= 1'b0;
    end else begin
      pending_q <= waiting & ~serve;
      served_q <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      shadow_q <= request_shadow;
      slot_q <= request_slot;
      tap_q <= request_tap;
    end
    served_shadow_q <= want_shadow;
    served_tap_q <= want_tap;
  end

  assign word = served_shadow_q ? shadow_word : active_word;
  assign done = served_q;
  assign data = word[32 * served_tap_q +: 32];

endmodule
