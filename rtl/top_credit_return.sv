// Returns credits as one-cycle pulses, one a cycle: an initial number at start, then one for each slot freed.
module top_credit_return #(
  parameter int INITIAL = 8,
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic slot_freed,
  output logic credit
);

  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] total;

  assign total = owed + WIDTH'(slot_freed) + (start ? WIDTH'(INITIAL) : WIDTH'(0));

  always_ff @(posedge clk)
    if (!reset_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= total != '0;
      owed <= (total != '0) ? total - WIDTH'(1) : '0;
    end

endmodule
