// Bank steering: lookup credits and readiness of each bank, and the choice between a replay and a new request.
module top_bank_steer
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    link_init_done,
  output logic                                    ready,           // every bank has cleared its filter
  output logic                                    start,           // one cycle, as ready rises

  // NEW REQUEST
  input  logic                                    request_take,
  input  logic [1:0]                              request_bank,
  input  request_t                                request,
  input  logic [INDEX_BITS-1:0]                   request_index,
  output logic [NUM_BANKS-1:0]                    bank_accept,

  // REPLAYS
  input  logic [NUM_BANKS-1:0]                    replay_ready,
  input  request_t [NUM_BANKS-1:0]                replay_request,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]    replay_index,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]    replay_entry,
  output logic [NUM_BANKS-1:0]                    replay_send,

  // COMPLETION SLOTS
  input  logic [NUM_BANKS-1:0]                    inflight_full,
  input  logic [NUM_BANKS-1:0]                    grant_wants_slot,
  output logic [NUM_BANKS-1:0]                    reserve_request,
  output request_t [NUM_BANKS-1:0]                push_request,

  // LOOKUP PORTS OF THE BANKS
  input  logic [NUM_BANKS-1:0]                    lookup_credit,
  output logic [NUM_BANKS-1:0]                    lookup_valid,
  output logic [NUM_BANKS-1:0]                    lookup_replay,
  output logic [NUM_BANKS-1:0]                    lookup_unique,
  output logic [NUM_BANKS-1:0][CORE_BITS-1:0]     lookup_core,
  output logic [NUM_BANKS-1:0][SET_BITS-1:0]      lookup_set,
  output logic [NUM_BANKS-1:0][TAG_BITS-1:0]      lookup_tag,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0]    lookup_index,
  output logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]    lookup_entry
);

  logic [NUM_BANKS-1:0][2:0] credits;
  logic [NUM_BANKS-1:0]      bank_ready;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    // REPLAY FIRST
    // A replay already holds its completion slot, so it needs only a lookup credit. A Grant that replays its next
    // waiter takes a slot for it, so new requests keep off the bank while it is ready.
    assign replay_send[bank] = replay_ready[bank] && credits[bank] != 3'd0;
    assign bank_accept[bank] = credits[bank] != 3'd0 && !inflight_full[bank] && !replay_ready[bank] && !grant_wants_slot[bank];
    assign reserve_request[bank] = request_take && request_bank == 2'(bank);
    assign lookup_valid[bank] = replay_send[bank] || reserve_request[bank];

    // LOOKUP FIELDS
    assign push_request[bank] = replay_send[bank] ? replay_request[bank] : request;
    assign lookup_replay[bank] = replay_send[bank];
    assign lookup_unique[bank] = push_request[bank].read_unique;
    assign lookup_core[bank] = push_request[bank].core;
    assign lookup_set[bank] = push_request[bank].line[2 +: SET_BITS];
    assign lookup_tag[bank] = push_request[bank].line[LINE_BITS-1 -: TAG_BITS];
    assign lookup_index[bank] = replay_send[bank] ? replay_index[bank] : request_index;
    assign lookup_entry[bank] = replay_send[bank] ? replay_entry[bank] : '0;

    // LOOKUP CREDITS
    always_ff @(posedge clk)
      if (!reset_n)
        credits[bank] <= '0;
      else
        credits[bank] <= credits[bank] + 3'(lookup_credit[bank]) - 3'(lookup_valid[bank]);

    // The bank is ready once it has returned the credits of its whole lookup queue after its clear
    always_ff @(posedge clk)
      if (!reset_n)
        bank_ready[bank] <= 1'b0;
      else if (credits[bank] == 3'(LOOKUP_QUEUE_DEPTH))
        bank_ready[bank] <= 1'b1;

    lookup_credit_limit: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credits[bank] <= 3'(LOOKUP_QUEUE_DEPTH));
    no_lookup_before_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) lookup_valid[bank] |-> ready);
  end

  // READY
  always_ff @(posedge clk)
    if (!reset_n) begin
      ready <= 1'b0;
      start <= 1'b0;
    end else begin
      ready <= ready || (&bank_ready && link_init_done);
      start <= !ready && &bank_ready && link_init_done;
    end

endmodule
