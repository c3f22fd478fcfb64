// Start-up sequence: clear every filter word, then return the four lookup credits.
module bank_clear
  import soapstone_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                clearing,
  output logic [SET_BITS-1:0] clear_set,
  output logic                credit
);

  logic       clear_done;
  logic [2:0] credits_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_set <= '0;
      clear_done <= 1'b0;
      credits_left <= 3'(LOOKUP_QUEUE_DEPTH);
    end else if (!clear_done) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1))
        clear_done <= 1'b1;
    end else if (credits_left != 3'd0) begin
      credits_left <= credits_left - 3'd1;
    end
  end

  assign clearing = !clear_done;
  assign credit = clear_done && (credits_left != 3'd0);

endmodule
