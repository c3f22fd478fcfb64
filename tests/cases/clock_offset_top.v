module clock_offset_top (clk, axi_clk, data_in, data_out);
  input clk;
  input axi_clk;
  input data_in;
  output data_out;

  wire to_axi;
  wire from_axi;

  case_block u_core_launch (.clk(clk), .data_in(data_in), .data_out(to_axi));
  case_block u_axi (.clk(axi_clk), .data_in(to_axi), .data_out(from_axi));
  case_block u_core_capture (.clk(clk), .data_in(from_axi), .data_out(data_out));
endmodule
