// AXI4-Lite master for the register tests, driving between clock edges.
class ha_axi_master;
  localparam int TIMEOUT = 2000;
  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;
  localparam int CHANNEL_B = 2;
  localparam int CHANNEL_AR = 3;
  localparam int CHANNEL_R = 4;

  virtual ha_bench_if bus;
  int timeouts = 0;
  bit abort = 0;

  function new(virtual ha_bench_if bus);
    this.bus = bus;
    bus.s_axi_awvalid = 0;
    bus.s_axi_awaddr = '0;
    bus.s_axi_awprot = 3'b010;
    bus.s_axi_wvalid = 0;
    bus.s_axi_wdata = '0;
    bus.s_axi_wstrb = '0;
    bus.s_axi_bready = 1;
    bus.s_axi_arvalid = 0;
    bus.s_axi_araddr = '0;
    bus.s_axi_arprot = 3'b101;
    bus.s_axi_rready = 1;
  endfunction

  function int taken(int channel);
    case (channel)
      CHANNEL_AW: return bus.aw_taken;
      CHANNEL_W: return bus.w_taken;
      CHANNEL_B: return bus.b_taken;
      CHANNEL_AR: return bus.ar_taken;
      default: return bus.r_taken;
    endcase
  endfunction

  // Inputs change in the middle of the low phase of axi_clk, clear of every clk edge
  task between_edges();
    @(negedge bus.axi_clk);
    @(negedge bus.clk);
  endtask

  task wait_taken(int channel, int target, output bit ok);
    int waited;
    waited = 0;
    while (taken(channel) < target && waited < TIMEOUT && !abort) begin
      between_edges();
      waited++;
    end
    ok = (taken(channel) >= target);
    if (!ok && !abort)
      timeouts++;
  endtask

  task wait_address(int target);
    bit ok;
    wait_taken(CHANNEL_AW, target, ok);
    bus.s_axi_awvalid = 0;
  endtask

  task wait_data(int target);
    bit ok;
    wait_taken(CHANNEL_W, target, ok);
    bus.s_axi_wvalid = 0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, output logic [1:0] response,
             output bit ok);
    int aw_target;
    int w_target;
    int b_target;
    aw_target = bus.aw_taken + 1;
    w_target = bus.w_taken + 1;
    b_target = bus.b_taken + 1;
    between_edges();
    if (order != 2) begin
      bus.s_axi_awvalid = 1;
      bus.s_axi_awaddr = address;
    end
    if (order != 1) begin
      bus.s_axi_wvalid = 1;
      bus.s_axi_wdata = data;
      bus.s_axi_wstrb = strobe;
    end
    if (order == 1) begin
      wait_address(aw_target);
      repeat (2) between_edges();
      bus.s_axi_wvalid = 1;
      bus.s_axi_wdata = data;
      bus.s_axi_wstrb = strobe;
    end
    if (order == 2) begin
      wait_data(w_target);
      repeat (2) between_edges();
      bus.s_axi_awvalid = 1;
      bus.s_axi_awaddr = address;
    end
    fork
      wait_address(aw_target);
      wait_data(w_target);
    join
    wait_taken(CHANNEL_B, b_target, ok);
    response = bus.last_bresp;
  endtask

  // at_once offers the address in the current low phase of axi_clk instead of the next one
  task read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit ok,
            input bit at_once = 0);
    int ar_target;
    int r_target;
    ar_target = bus.ar_taken + 1;
    r_target = bus.r_taken + 1;
    if (!at_once)
      between_edges();
    bus.s_axi_arvalid = 1;
    bus.s_axi_araddr = address;
    wait_taken(CHANNEL_AR, ar_target, ok);
    bus.s_axi_arvalid = 0;
    wait_taken(CHANNEL_R, r_target, ok);
    data = bus.last_rdata;
    response = bus.last_rresp;
  endtask

  // An AXI reset drops the access in flight
  task drop();
    abort = 1;
    bus.s_axi_awvalid = 0;
    bus.s_axi_wvalid = 0;
    bus.s_axi_arvalid = 0;
    repeat (4) between_edges();
    abort = 0;
  endtask
endclass
