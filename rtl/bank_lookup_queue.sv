// Edge register and four-entry queue for the lookups that the top sends on its credits.
module bank_lookup_queue
  import soapstone_pkg::*;
#(
  parameter int WIDTH = 57
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_lookup,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_lookup,
  input  logic             pop
);

  localparam int DEPTH = LOOKUP_QUEUE_DEPTH;

  // EDGE REGISTER
  logic             edge_valid;
  logic [WIDTH-1:0] edge_lookup;
  logic             edge_clk;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_valid <= 1'b0;
    else
      edge_valid <= in_valid;
  end

  always_ff @(posedge edge_clk)
    edge_lookup <= in_lookup;

  // QUEUE
  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             empty;
  logic             push;
  logic             take_stored;

  assign empty = (count == 3'd0);

  // A lookup that finds the queue empty leaves from the edge register
  assign head_valid = !empty || edge_valid;
  assign head_lookup = empty ? edge_lookup : entry[read_pointer];
  assign take_stored = pop && !empty;
  assign push = edge_valid && !(pop && empty);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk)
      stored <= edge_lookup;

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (take_stored)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      count <= count + 3'(push) - 3'(take_stored);
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !take_stored && count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
