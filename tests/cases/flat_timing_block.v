module case_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire launched;
  wire stage1;
  wire stage2;
  wire stage3;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(data_in), .QN(launched));
  INVx1_ASAP7_75t_L inverter1 (.A(launched), .Y(stage1));
  INVx1_ASAP7_75t_L inverter2 (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_L inverter3 (.A(stage2), .Y(stage3));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(stage3), .QN(data_out));
endmodule
