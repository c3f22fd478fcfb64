// Self-checking top-level testbench of the home agent.
`timescale 1ns / 1ps

module home_agent_tb;
  import soapstone_pkg::*;
  import ha_tb_pkg::*;

  ha_bench_if bus ();

  // MESH
  logic        mesh_req_valid;
  logic [95:0] mesh_req_flit;
  logic        mesh_req_credit;
  logic        mesh_snp_valid;
  logic [95:0] mesh_snp_flit;
  logic        mesh_snp_credit;
  logic        mesh_srsp_valid;
  logic [63:0] mesh_srsp_flit;
  logic        mesh_srsp_credit;
  logic        mesh_cmp_valid;
  logic [63:0] mesh_cmp_flit;
  logic        mesh_cmp_credit;
  logic [19:0] scan_out;

  // DESIGN
  home_agent dut (
    .clk(bus.clk),
    .axi_clk(bus.axi_clk),
    .rst_n(bus.rst_n),
    .axi_rst_n(bus.axi_rst_n),
    .scan_en(1'b0),
    .test_mode(bus.test_mode),
    .scan_in(20'd0),
    .scan_out,
    .mesh_req_valid,
    .mesh_req_flit,
    .mesh_req_credit,
    .mesh_snp_valid,
    .mesh_snp_flit,
    .mesh_snp_credit,
    .mesh_srsp_valid,
    .mesh_srsp_flit,
    .mesh_srsp_credit,
    .mesh_cmp_valid,
    .mesh_cmp_flit,
    .mesh_cmp_credit,
    .s_axi_awvalid(bus.s_axi_awvalid),
    .s_axi_awready(bus.s_axi_awready),
    .s_axi_awaddr(bus.s_axi_awaddr),
    .s_axi_awprot(bus.s_axi_awprot),
    .s_axi_wvalid(bus.s_axi_wvalid),
    .s_axi_wready(bus.s_axi_wready),
    .s_axi_wdata(bus.s_axi_wdata),
    .s_axi_wstrb(bus.s_axi_wstrb),
    .s_axi_bvalid(bus.s_axi_bvalid),
    .s_axi_bready(bus.s_axi_bready),
    .s_axi_bresp(bus.s_axi_bresp),
    .s_axi_arvalid(bus.s_axi_arvalid),
    .s_axi_arready(bus.s_axi_arready),
    .s_axi_araddr(bus.s_axi_araddr),
    .s_axi_arprot(bus.s_axi_arprot),
    .s_axi_rvalid(bus.s_axi_rvalid),
    .s_axi_rready(bus.s_axi_rready),
    .s_axi_rdata(bus.s_axi_rdata),
    .s_axi_rresp(bus.s_axi_rresp)
  );

  ha_env env;
  ha_fairness_tests tests;
  real period_ns;

  // Both clocks change in one process and one time step, so the crossing sees one edge
  initial begin
    real low;
    real high;
    bit axi_phase;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    low = period_ns / 2.0;
    high = period_ns - low;
    bus.clk = 0;
    bus.axi_clk = 0;
    axi_phase = 0;
    forever begin
      #(low);
      bus.clk = 1;
      bus.axi_clk = !axi_phase;
      axi_phase = !axi_phase;
      #(high);
      bus.clk = 0;
    end
  end

  // MESH STOP, ONE STEP A CYCLE
  always @(posedge bus.clk) begin
    bit request_valid;
    logic [95:0] request_out;
    bit snoop_credit;
    bit response_valid;
    logic [63:0] response_out;
    bit completion_credit;
    env.tick(mesh_req_credit, mesh_snp_valid, mesh_snp_flit, mesh_srsp_credit, mesh_cmp_valid, mesh_cmp_flit,
             request_valid, request_out, snoop_credit, response_valid, response_out, completion_credit);
    mesh_req_valid <= request_valid;
    mesh_req_flit <= request_out;
    mesh_snp_credit <= snoop_credit;
    mesh_srsp_valid <= response_valid;
    mesh_srsp_flit <= response_out;
    mesh_cmp_credit <= completion_credit;
  end

  // DESIGN ASSERTIONS
  // The design's own assertions stay off from time 0 until the first reset has reached every register, because
  // a random start state, as in the netlist runs, can break an invariant before any reset has acted.
  initial begin
    $assertoff(0, dut);
    wait (bus.rst_n === 1'b0 && bus.axi_rst_n === 1'b0);
    repeat (8) @(posedge bus.axi_clk);
    $asserton(0, dut);
  end

  // WATCHDOG
  always @(posedge bus.clk) begin
    if (tests != null && env.cycle > tests.cycle_limit)
      tests.conclude($sformatf("watchdog: run passed %0d cycles", tests.cycle_limit));
    if (tests != null && tests.progress_bound > 0 && env.scoreboard.outstanding() + env.waiting_send.size() > 0
        && env.cycle - env.last_progress > tests.progress_bound)
      tests.conclude(tests.deadlock_report());
  end

  initial begin
    string test;
    string rule;
    int seed;
    mesh_req_valid = 0;
    mesh_req_flit = '0;
    mesh_snp_credit = 0;
    mesh_srsp_valid = 0;
    mesh_srsp_flit = '0;
    mesh_cmp_credit = 0;
    bus.rst_n = 0;
    bus.axi_rst_n = 0;
    bus.test_mode = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    $display("BENCH test=%s seed=%0d period_ns=%0.3f", test, seed, period_ns);
    if ($test$plusargs("snoop_rule=pair"))
      $display("BENCH the cores hold snoops by the pair rule, not by completion counts");
    env = new();
    if (!$value$plusargs("snoop_rule=%s", rule))
      rule = "count";
    if (rule == "pair")
      env.cores.rule = RULE_PAIR;
    else if (rule != "count")
      $fatal(1, "unknown snoop rule %s", rule);
    if ($value$plusargs("trace_line=%h", env.scoreboard.trace_line))
      env.scoreboard.tracing = 1;
    void'($value$plusargs("trace_entry=%d", env.scoreboard.trace_key));
    tests = new(bus, env, period_ns);
    tests.run(test);
  end
endmodule
