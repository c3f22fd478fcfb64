// A control block whose write response valid has no reset, so it stays unknown after both resets.
module reset_case (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic mesh_req_valid,
  output logic mesh_req_credit,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  output logic s_axi_bvalid,
  output logic [1:0] s_axi_bresp
);

  always_ff @(posedge clk)
    if (!rst_n)
      mesh_req_credit <= 1'b0;
    else
      mesh_req_credit <= mesh_req_valid;

  always_ff @(posedge axi_clk)
    if (!axi_rst_n)
      s_axi_awready <= 1'b0;
    else
      s_axi_awready <= !s_axi_awvalid;

  always_ff @(posedge axi_clk)
    if (s_axi_awvalid && s_axi_awready)
      s_axi_bvalid <= 1'b1;

  assign s_axi_bresp = 2'b00;

endmodule
