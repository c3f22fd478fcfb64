// Integrated clock gate cell; the test enable keeps the clock running in scan shift.
module clock_gate (
  input  logic clk,
  input  logic enable,                       // sampled while clk is low
  input  logic test_enable,                  // tie to scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
