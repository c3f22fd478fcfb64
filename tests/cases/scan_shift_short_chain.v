module scan_case (clk, rst_n, scan_en, test_mode, scan_in, scan_out, data);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;

  wire chain0_1;
  wire chain0_2;
  wire chain1_1;
  wire chain1_2;
  wire chain1_3;

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_2), .QN(scan_out[0]));

  // The record lists chain1_flop1 between flop0 and flop2, but its scan input is left on its own output.
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain1_2), .QN(chain1_2));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain1_1), .QN(chain1_3));
  INVx1_ASAP7_75t_L chain1_out (.A(chain1_3), .Y(scan_out[1]));
endmodule
