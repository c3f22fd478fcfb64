// AXI4-Lite slave: one write and one read at a time, with the address and data of a write taken in either order.
module top_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,         // core reset, synchronized to axi_clk

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REGISTER BLOCK
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // HANDSHAKES
  // Ready signals are registers and fall at the first edge after either reset is asserted.
  logic address_held;
  logic data_held;
  logic read_pending;
  logic address_take;
  logic data_take;
  logic response_done;
  logic read_take;
  logic address_held_next;
  logic data_held_next;
  logic read_valid_next;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign response_done = s_axi_bvalid && s_axi_bready;
  assign read_take = s_axi_arvalid && s_axi_arready;
  assign address_held_next = (address_held || address_take) && !response_done;
  assign data_held_next = (data_held || data_take) && !response_done;
  assign read_valid_next = (s_axi_rvalid && !s_axi_rready) || read_pending;

  // WRITE
  assign write_valid = address_held && data_held && !s_axi_bvalid;

  always_ff @(posedge axi_clk)
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= core_reset_n && !address_held_next;
      s_axi_wready <= core_reset_n && !data_held_next;
      if (write_valid) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (response_done)
        s_axi_bvalid <= 1'b0;
    end

  always_ff @(posedge axi_clk) begin
    if (address_take)
      write_address <= s_axi_awaddr[11:2];
    if (data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // READ
  always_ff @(posedge axi_clk)
    if (!axi_reset_n) begin
      read_pending <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_pending <= read_take;
      s_axi_arready <= core_reset_n && !read_take && !read_valid_next;
      s_axi_rvalid <= read_valid_next;
      if (read_pending) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_data;
      end
    end

  always_ff @(posedge axi_clk)
    if (read_take)
      read_address <= s_axi_araddr[11:2];

endmodule
