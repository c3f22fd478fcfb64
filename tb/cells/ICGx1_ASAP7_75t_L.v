// Behavioural model of the kit clock gate, for local simulation only.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
