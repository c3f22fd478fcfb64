// Token slots of one bank: Grant tokens wait for the parked request and the install, follow tokens for earlier results.
module top_grant_queue
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  start,

  // RELEASE PORT OF THE BANK
  input  logic                  release_valid,
  input  logic                  release_follow,
  input  logic [ENTRY_BITS-1:0] release_entry,
  input  logic [INDEX_BITS-1:0] release_index,
  input  logic                  release_unique,
  input  logic                  release_last,
  input  logic                  release_done,
  output logic                  release_credit,

  // RESULTS OF THE SAME BANK
  input  logic                  result_valid,
  input  logic [3:0]            waiting,          // results taken and not yet processed
  input  logic [3:0]            outstanding,      // lookups sent and their results not yet processed
  input  logic                  result_popped,

  // RETRY-LIST READ
  output logic                  read_request,
  output logic                  read_pending,     // a stored slot reads, whatever arrives
  output logic [INDEX_BITS-1:0] read_index,
  output logic                  read_slot,
  input  logic                  read_grant,
  input  logic                  read_return,
  input  logic                  read_return_slot,
  input  request_t              read_request_word,

  // OLDEST TOKEN
  output logic                  head_ready,
  output logic                  head_follow,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic                  head_unique,
  output logic                  head_last,
  output request_t              head_request,
  input  logic                  pop
);

  logic                  head;             // oldest slot
  logic                  tail;             // next slot to fill
  logic [1:0]            valid;
  logic [1:0]            issued;           // retry-list read sent
  logic [1:0]            loaded;           // parked request arrived
  logic [1:0]            done;             // install done
  logic [1:0]            clear;            // no result left to process ahead of it
  logic [3:0]            ahead [GRANT_SLOTS];
  logic [ENTRY_BITS-1:0] entry [GRANT_SLOTS];
  logic [INDEX_BITS-1:0] index [GRANT_SLOTS];
  logic [1:0]            grant_unique;
  logic [1:0]            follow;
  logic [1:0]            last;
  request_t              parked [GRANT_SLOTS];

  // RETRY-LIST READ
  // The oldest slot that has not read its request reads it once every result ahead of it is processed, so that the
  // request's own Retry has been parked. A Grant token that arrives with no result pending reads in the same cycle.
  logic older_unissued;
  logic younger_unissued;
  logic arrival_reads;

  assign older_unissued = valid[head] && !issued[head];
  assign younger_unissued = valid[!head] && !issued[!head];
  assign arrival_reads = release_valid && !release_follow && waiting == 4'd0 && !result_valid;

  assign read_pending = older_unissued ? clear[head] : (younger_unissued && clear[!head]);

  always_comb begin
    read_request = 1'b0;
    read_slot = head;
    read_index = index[head];
    if (older_unissued) begin
      read_request = clear[head];
    end else if (younger_unissued) begin
      read_request = clear[!head];
      read_slot = !head;
      read_index = index[!head];
    end else if (arrival_reads) begin
      read_request = 1'b1;
      read_slot = tail;
      read_index = release_index;
    end
  end

  // INSTALL DONE
  // Tokens and done pulses come in the same order, so a done belongs to the oldest slot without one. A result that
  // arrives with the done is processed before the Grant.
  logic done_slot;

  assign done_slot = done[head] ? !head : head;

  // HEAD
  logic [1:0] prepared;

  assign prepared = valid & loaded & clear;
  assign head_ready = prepared[head] && (done[head] || (release_done && !result_valid));
  assign head_index = index[head];
  assign head_entry = entry[head];
  assign head_follow = follow[head];
  assign head_unique = grant_unique[head];
  assign head_last = last[head];
  assign head_request = parked[head];

  // RESULTS AHEAD
  // Results pending when a Grant token arrives, and those that arrive before its done, are processed before the
  // Grant. A follow token waits for the result of every lookup sent before it arrived, because the bank may count
  // a waiter in release_last before that waiter's join result has left it. The counts are prepared for both values
  // of result_popped, which settles late in the cycle. A follow token needs no retry-list read and no done, so it
  // starts with both.
  logic [3:0] arrival_ahead;
  logic [3:0] arrival_ahead_popped;

  assign arrival_ahead = release_follow ? outstanding : waiting + 4'(result_valid);
  assign arrival_ahead_popped = arrival_ahead - 4'd1;

  // SLOTS
  for (genvar slot = 0; slot < GRANT_SLOTS; slot++) begin : g_slot
    logic       allocate;
    logic [3:0] grown;
    logic [3:0] grown_popped;
    logic       parked_clk;
    request_t   parked_word;

    assign allocate = release_valid && tail == 1'(slot);
    assign grown = ahead[slot] + 4'(result_valid && !done[slot]);
    assign grown_popped = grown - 4'd1;

    always_ff @(posedge clk)
      if (allocate) begin
        entry[slot] <= release_entry;
        index[slot] <= release_index;
        grant_unique[slot] <= release_unique;
        follow[slot] <= release_follow;
        last[slot] <= release_last;
      end

    always_ff @(posedge clk)
      if (!reset_n) begin
        valid[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        loaded[slot] <= 1'b0;
        done[slot] <= 1'b0;
        clear[slot] <= 1'b0;
        ahead[slot] <= '0;
      end else if (allocate) begin
        valid[slot] <= 1'b1;
        issued[slot] <= release_follow || (read_grant && read_slot == 1'(slot));
        loaded[slot] <= release_follow;
        done[slot] <= release_follow;
        if (result_popped) begin
          ahead[slot] <= arrival_ahead_popped;
          clear[slot] <= arrival_ahead == 4'd1;
        end else begin
          ahead[slot] <= arrival_ahead;
          clear[slot] <= arrival_ahead == 4'd0;
        end
      end else begin
        if (pop && head == 1'(slot))
          valid[slot] <= 1'b0;
        if (read_grant && read_slot == 1'(slot))
          issued[slot] <= 1'b1;
        if (read_return && read_return_slot == 1'(slot))
          loaded[slot] <= 1'b1;
        if (release_done && done_slot == 1'(slot))
          done[slot] <= 1'b1;
        if (result_popped && grown != 4'd0) begin
          ahead[slot] <= grown_popped;
          clear[slot] <= grown == 4'd1;
        end else begin
          ahead[slot] <= grown;
          clear[slot] <= grown == 4'd0;
        end
      end

    clock_gate u_parked_gate (
      .clk         (clk),
      .enable      (read_return && read_return_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (parked_clk)
    );

    always_ff @(posedge parked_clk)
      parked_word <= read_request_word;

    assign parked[slot] = parked_word;
  end

  // ORDER
  always_ff @(posedge clk)
    if (!reset_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (pop)
        head <= !head;
      if (release_valid)
        tail <= !tail;
    end

  // CREDITS
  top_credit_return #(
    .INITIAL (GRANT_SLOTS),
    .WIDTH   (2)
  ) u_credit (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start),
    .slot_freed (pop),
    .credit     (release_credit)
  );

  // CHECKS
  token_has_slot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) release_valid |-> !valid[tail]);
  done_has_token: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) release_done |-> valid[done_slot] && !done[done_slot]);
  pop_when_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) pop |-> head_ready);
  ahead_of_older_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) valid[0] |-> ahead[0] <= (follow[0] ? outstanding : waiting));
  ahead_of_younger_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) valid[1] |-> ahead[1] <= (follow[1] ? outstanding : waiting));
  arrival_not_popped_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) release_valid && result_popped |-> arrival_ahead != 4'd0);

endmodule
