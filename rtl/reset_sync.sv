// Two-flop reset synchronizer of plain flops, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // Both stages sample the pin and have no reset of their own, because every register behind them resets
  // synchronously and the kit's only flop with an asynchronous clear has no scan twin.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
