// Replay slot of one bank: the next waiter of a list, from its link through the retry-list read to its lookup.
module top_replay_slot
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  reserve,          // an item that replays a waiter of this bank was processed
  input  logic                  load,             // its link was read
  input  logic [INDEX_BITS-1:0] load_index,
  input  logic [ENTRY_BITS-1:0] load_entry,
  output logic                  busy,

  output logic                  read_request,
  output logic [INDEX_BITS-1:0] read_index,
  input  logic                  read_grant,
  input  logic                  read_return,
  input  request_t              read_request_word,

  output logic                  ready,
  output request_t              request,
  output logic [INDEX_BITS-1:0] index,
  output logic [ENTRY_BITS-1:0] entry,
  input  logic                  send
);

  typedef enum logic [2:0] {
    IDLE,
    LINK,
    READ,
    WAIT,
    READY
  } state_t;

  state_t state;

  always_ff @(posedge clk)
    if (!reset_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (reserve)
            state <= LINK;
        LINK:
          if (load)
            state <= READ;
        READ:
          if (read_grant)
            state <= WAIT;
        WAIT:
          if (read_return)
            state <= READY;
        READY:
          if (send)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

  always_ff @(posedge clk)
    if (load) begin
      index <= load_index;
      entry <= load_entry;
    end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk)
    request <= read_request_word;

  assign busy = state != IDLE;
  assign read_request = state == READ;
  assign read_index = index;
  assign ready = state == READY;

  // CHECKS
  reserve_when_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reserve |-> state == IDLE);
  load_after_reserve: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) load |-> state == LINK);
  return_when_waiting: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_return |-> state == WAIT);

endmodule
