// Sends the tracker's remaining snoops, one a cycle on a snoop credit, lowest pair first, entries in turn.
module bank_snoop_sender
  import soapstone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PAIRS-1:0]      entry_mask [VICTIM_DEPTH],
  input  logic [VICTIM_DEPTH-1:0] entry_sending,
  input  logic                  allow,                // a credit is held and the result path sends nothing
  output logic                  send_valid,
  output logic [ENTRY_BITS-1:0] send_entry,
  output logic [PAIR_BITS-1:0]  send_pair
);

  localparam int DEPTH = VICTIM_DEPTH;

  // PICK THE NEXT ENTRY IN TURN
  logic [DEPTH-1:0]      pending;
  logic [DEPTH-1:0]      after_current;
  logic [DEPTH-1:0]      upper;
  logic [ENTRY_BITS-1:0] next_entry;
  logic                  next_valid;
  logic [ENTRY_BITS-1:0] current_entry;
  logic                  current_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_pending
    assign pending[i] = entry_sending[i] && (|entry_mask[i]);
  end

  assign after_current[0] = 1'b0;

  for (genvar i = 1; i < DEPTH; i++) begin : g_after
    assign after_current[i] = (ENTRY_BITS'(i) > current_entry);
  end

  assign upper = pending & after_current;

  always_comb begin
    next_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (pending[i])
        next_entry = ENTRY_BITS'(i);
    for (int i = DEPTH - 1; i >= 0; i--)
      if (upper[i])
        next_entry = ENTRY_BITS'(i);
  end

  assign next_valid = |pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_entry <= '0;
      current_valid <= 1'b0;
    end else begin
      current_entry <= next_entry;
      current_valid <= next_valid;
    end
  end

  // SEND ITS LOWEST PAIR
  logic [PAIRS-1:0] current_mask;

  assign current_mask = entry_mask[current_entry];

  always_comb begin
    send_pair = '0;
    for (int p = PAIRS - 1; p >= 0; p--)
      if (current_mask[p])
        send_pair = PAIR_BITS'(p);
  end

  assign send_valid = allow && current_valid && entry_sending[current_entry] && (|current_mask);
  assign send_entry = current_entry;

endmodule
