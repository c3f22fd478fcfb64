// Clocks, resets and AXI4-Lite signals of the testbench, with the handshakes counted at the AXI edge.
interface ha_bench_if;
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // HANDSHAKES
  int aw_taken;
  int w_taken;
  int b_taken;
  int ar_taken;
  int r_taken;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  always @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      aw_taken <= aw_taken + 1;
    if (s_axi_wvalid && s_axi_wready)
      w_taken <= w_taken + 1;
    if (s_axi_bvalid && s_axi_bready) begin
      b_taken <= b_taken + 1;
      last_bresp <= s_axi_bresp;
    end
    if (s_axi_arvalid && s_axi_arready)
      ar_taken <= ar_taken + 1;
    if (s_axi_rvalid && s_axi_rready) begin
      r_taken <= r_taken + 1;
      last_rdata <= s_axi_rdata;
      last_rresp <= s_axi_rresp;
    end
  end
endinterface
