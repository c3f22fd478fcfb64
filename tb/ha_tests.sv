// The runs of the testbench, from power-on to the verdict.
class ha_tests;
  virtual ha_bench_if bus;
  ha_env env;
  ha_axi_master axi;
  real period_ns;
  longint cycle_limit = 0;
  longint progress_bound = 0;        // cycles without a flit at any mesh port that count as a deadlock, 0 for none

  function new(virtual ha_bench_if bus, ha_env env, real period_ns);
    this.bus = bus;
    this.env = env;
    this.period_ns = period_ns;
    axi = new(bus);
    cycle_limit = 400000;
  endfunction

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_REQUESTS = 12'h020;
  localparam logic [11:0] REG_COMPS = 12'h024;
  localparam logic [11:0] REG_RETRIES = 12'h028;
  localparam logic [11:0] REG_GRANTS = 12'h02C;
  localparam logic [11:0] REG_SNOOPS = 12'h030;
  localparam logic [11:0] REG_ACKS = 12'h034;
  localparam logic [11:0] REG_STALE_ACKS = 12'h038;
  localparam logic [11:0] REG_GRANT_ACKS = 12'h03C;
  localparam logic [11:0] REG_ERROR_LOG = 12'h040;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h044;

  localparam int READ_SHARED = 0;
  localparam int READ_UNIQUE = 1;

  // Counts at the last CLEAR, so that registers compare with the scoreboard
  int base_requests = 0;
  int base_comps = 0;
  int base_retries = 0;
  int base_grants = 0;
  int base_snoops = 0;
  int base_acks = 0;
  int base_stale = 0;
  int base_grant_acks = 0;
  int errors_sent = 0;

  // VERDICT
  function void check(bit condition, string text);
    if (!condition)
      env.scoreboard.fail(text);
  endfunction

  function void final_holder_check();
    for (int core = 0; core < CORES; core++) begin
      int lines[logic [LINE_BITS-1:0]];
      lines = env.cores.cache[core];
      foreach (lines[line]) begin
        if (!env.scoreboard.vector_of(line)[core / 2])
          env.scoreboard.fail_coherence($sformatf("core %0d holds line %h but the filter does not list its pair", core,
                                                  line));
        else if (lines[line] == CACHE_UNIQUE && env.scoreboard.vector_of(line) != (PAIRS'(1) << (core / 2)))
          env.scoreboard.fail_coherence($sformatf("core %0d holds line %h Unique but the filter lists %h", core, line,
                                                  env.scoreboard.vector_of(line)));
      end
    end
  endfunction

  function string deadlock_report();
    return {$sformatf("deadlock: no flit at any mesh port for %0d cycles with %0d requests outstanding ",
                      env.cycle - env.last_progress, env.scoreboard.outstanding()),
            $sformatf("and %0d waiting to be sent; snoop not applied: %s", env.waiting_send.size(),
                      env.cores.first_held())};
  endfunction

  function void conclude(string reason);
    if (reason != "")
      env.scoreboard.fail(reason);
    else begin
      env.scoreboard.final_check();
      final_holder_check();
    end
    if (axi.timeouts > 0)
      env.scoreboard.fail($sformatf("%0d AXI4-Lite handshakes timed out", axi.timeouts));
    $display("BENCH requests %0d comps %0d retries %0d grants %0d snoops %0d acks %0d stale %0d cycles %0d",
             env.scoreboard.requests_sent, env.scoreboard.comps, env.scoreboard.retries, env.scoreboard.grants,
             env.scoreboard.snoops, env.scoreboard.acks, env.stale_sent, env.cycle);
    $display("BENCH decisions strict %0d loose %0d, snoops held for a completion %0d, applied after a Retry %0d",
             env.scoreboard.strict_decisions, env.scoreboard.loose_decisions, env.cores.held_count,
             env.cores.retried_snoops);
    $display("BENCH snoops with an exempt core %0d", env.cores.exempt_snoops);
    if (env.scoreboard.field_errors > 0)
      $display("BENCH field errors %0d, first: %s", env.scoreboard.field_errors, env.scoreboard.first_field_error);
    if (env.scoreboard.coherence_errors > 0)
      $display("BENCH coherence errors %0d, first: %s", env.scoreboard.coherence_errors,
               env.scoreboard.first_coherence_error);
    if (env.scoreboard.errors > env.scoreboard.field_errors)
      $display("BENCH other errors %0d", env.scoreboard.errors - env.scoreboard.field_errors);
    if (env.scoreboard.errors > 0)
      $display("BENCH FAIL %s", env.scoreboard.first_error);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // CYCLES AND RESETS
  task cycles(int count);
    repeat (count) @(posedge bus.clk);
  endtask

  task between_clock_edges();
    @(posedge bus.clk);
    #(period_ns / 4.0);
  endtask

  task wait_ready();
    int waited;
    waited = 0;
    while ((env.request_port.credits_seen < 8 || env.response_port.credits_seen < 8) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(env.request_port.credits_seen >= 8, "the home returned no request credits after reset");
  endtask

  task power_on();
    bus.rst_n = 0;
    bus.axi_rst_n = 0;
    cycles(12);
    between_clock_edges();
    bus.rst_n = 1;
    bus.axi_rst_n = 1;
    env.reset_end();
    wait_ready();
    cycles(4);
  endtask

  task settle(int limit);
    int waited;
    waited = 0;
    while (!env.settled() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!env.settled())
      conclude($sformatf("%0d requests still outstanding %0d cycles after traffic stopped",
                         env.scoreboard.outstanding(), limit));
    cycles(8);
  endtask

  // DIRECTED REQUESTS
  function int core_of(int pair);
    return pair * 2 + (pair % 2);
  endfunction

  function ha_request send_request(int pair, logic [LINE_BITS-1:0] line, int opcode);
    return env.offer(core_of(pair), line, opcode);
  endfunction

  task wait_done(ha_request request, int limit);
    int waited;
    waited = 0;
    while (request.status != REQUEST_COMPLETED && request.status != REQUEST_GRANTED && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (request.status != REQUEST_COMPLETED && request.status != REQUEST_GRANTED)
      conclude($sformatf("%s not finished after %0d cycles", request.describe(), limit));
  endtask

  task wait_credits(int count);
    int waited;
    waited = 0;
    while (env.request_port.credits < count && waited < 1000) begin
      cycles(1);
      waited++;
    end
  endtask

  // Makes a line Shared by every pair in the mask, one request at a time
  task share_line(logic [LINE_BITS-1:0] line, logic [PAIRS-1:0] pairs);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pairs[pair]) begin
        ha_request request;
        request = send_request(pair, line, READ_SHARED);
        wait_done(request, 2000);
      end
    end
  endtask

  // Fills a set with eight lines, each Shared by the pairs in the mask
  task fill_set(int bank, int set, int tag, logic [PAIRS-1:0] pairs);
    ha_request requests[$];
    for (int way = 0; way < WAYS; way++)
      for (int pair = 0; pair < PAIRS; pair++)
        if (pairs[pair])
          requests.push_back(send_request(pair, make_line(bank, set, tag + way), READ_SHARED));
    foreach (requests[i])
      wait_done(requests[i], 20000);
  endtask

  // REGISTERS
  task reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit ok;
    axi.read(address, data, response, ok);
    check(ok, $sformatf("AXI read of %h did not finish", address));
    check(response == 2'b00, $sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    logic [1:0] response;
    bit ok;
    axi.write(address, data, strobe, order, response, ok);
    check(ok, $sformatf("AXI write of %h did not finish", address));
    check(response == 2'b00, $sformatf("AXI write of %h answered %0d", address, response));
  endtask

  task mark_clear();
    base_requests = env.scoreboard.requests_sent;
    base_comps = env.scoreboard.comps;
    base_retries = env.scoreboard.retries;
    base_grants = env.scoreboard.grants;
    base_snoops = env.scoreboard.snoops;
    base_acks = env.scoreboard.acks;
    base_stale = env.stale_sent;
    base_grant_acks = env.scoreboard.grant_acks;
  endtask

  task clear_counters();
    reg_write(REG_CLEAR, 32'h1, 4'hF, 0);
    cycles(8);
    mark_clear();
  endtask

  task check_counters(string when);
    cycles(16);
    reg_expect(REG_REQUESTS, env.scoreboard.requests_sent - base_requests, {"REQUESTS ", when});
    reg_expect(REG_COMPS, env.scoreboard.comps - base_comps, {"COMPS ", when});
    reg_expect(REG_RETRIES, env.scoreboard.retries - base_retries, {"RETRIES ", when});
    reg_expect(REG_GRANTS, env.scoreboard.grants - base_grants, {"GRANTS ", when});
    reg_expect(REG_SNOOPS, env.scoreboard.snoops - base_snoops, {"SNOOPS ", when});
    reg_expect(REG_ACKS, env.scoreboard.acks - base_acks, {"ACKS ", when});
    reg_expect(REG_STALE_ACKS, env.stale_sent - base_stale, {"STALE_ACKS ", when});
    reg_expect(REG_GRANT_ACKS, env.scoreboard.grant_acks - base_grant_acks, {"GRANT_ACKS ", when});
  endtask

  task check_retry_list_empty();
    logic [31:0] status;
    cycles(16);
    reg_read(REG_STATUS, status);
    check(status[0] == 1, "STATUS.READY is low after traffic");
    check(status[1] == 0, "STATUS.RETRY_FULL is set with no request waiting");
    check(status[24:16] == 0, $sformatf("STATUS.RETRY_USED reads %0d with no request waiting", status[24:16]));
  endtask

  // TRAFFIC SETTINGS
  task channels_at_once();
    env.snoop_port.delay_min = 0;
    env.snoop_port.delay_max = 0;
    env.snoop_port.stall_percent = 0;
    env.completion_port.delay_min = 0;
    env.completion_port.delay_max = 0;
    env.completion_port.stall_percent = 0;
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;
  endtask

  task channels_random(int stall_percent);
    env.snoop_port.delay_min = 0;
    env.snoop_port.delay_max = 6;
    env.completion_port.delay_min = 0;
    env.completion_port.delay_max = 24;
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 12;
    env.snoop_port.stall_percent = stall_percent;
    env.snoop_port.stall_min = 20;
    env.snoop_port.stall_max = 200;
    env.completion_port.stall_percent = stall_percent;
    env.completion_port.stall_min = 20;
    env.completion_port.stall_max = 300;
  endtask

  // SUSTAINED WORKLOAD
  // Every pair reads lines that the filter already tracks, one request offered each cycle, banks in turn.
  task test_workload();
    longint start_accepted;
    longint start_decided;
    longint start_retries;
    longint rate;
    longint retry_rate;
    longint decided;

    cycle_limit = 40000;
    power_on();
    channels_at_once();
    env.traffic.sets_per_bank = 64;
    env.traffic.lines_per_set = 4;
    env.traffic.set_stride = 4;
    env.traffic.unique_percent = 0;
    env.traffic.offer_percent = 100;
    env.traffic.core_limit = 8;
    env.traffic_on = 1;
    cycles(3000);

    start_accepted = env.accepted;
    start_decided = env.scoreboard.comps + env.scoreboard.retries;
    start_retries = env.scoreboard.retries;
    cycles(10000);
    rate = (env.accepted - start_accepted) / 10;
    decided = env.scoreboard.comps + env.scoreboard.retries - start_decided;
    retry_rate = decided > 0 ? (env.scoreboard.retries - start_retries) * 1000 / decided : 0;
    $display("FIGURE accepted_per_kcycle %0d", rate);
    $display("FIGURE retries_per_krequest %0d", retry_rate);
    check(rate >= 990, $sformatf("workload sustained %0d requests in 1,000 cycles, the specification asks 990", rate));

    env.traffic_on = 0;
    settle(4000);
    check_counters("after the workload");
    check_retry_list_empty();
  endtask

  // LATENCY WITHOUT CONTENTION
  task measure_round(ha_request request, string name, inout longint worst_request,
                               inout longint worst_grant);
    longint first_snoop;
    longint request_latency;
    wait_done(request, 2000);
    settle(2000);
    first_snoop = env.snoop_cycles.size() > 0 ? env.snoop_cycles[0] : -1;
    check(request.response_retry, $sformatf("%s: %s got no Retry", name, request.describe()));
    check(first_snoop >= 0, $sformatf("%s: no snoop seen", name));
    request_latency = request.response_cycle - request.sent_cycle;
    if (first_snoop - request.sent_cycle > request_latency)
      request_latency = first_snoop - request.sent_cycle;
    $display("BENCH %s: Retry after %0d cycles, first snoop after %0d, Grant %0d after the last acknowledge", name,
             request.response_cycle - request.sent_cycle, first_snoop - request.sent_cycle,
             env.scoreboard.worst_grant_latency);
    if (request_latency > worst_request)
      worst_request = request_latency;
    if (env.scoreboard.worst_grant_latency > worst_grant)
      worst_grant = env.scoreboard.worst_grant_latency;

    // The specification gives cycles 7 and 8 without contention, inside the bounds of 9
    check(request_latency <= 7,
          $sformatf("%s: request to Retry or first snoop took %0d cycles, the specification gives 7", name,
                    request_latency));
    check(env.scoreboard.worst_grant_latency <= 8,
          $sformatf("%s: last acknowledge to Grant took %0d cycles, the specification gives 8", name,
                    env.scoreboard.worst_grant_latency));
  endtask

  task start_measure();
    settle(2000);
    env.snoop_cycles.delete();
    env.scoreboard.worst_grant_latency = -1;
    env.scoreboard.worst_comp_latency = -1;
  endtask

  task test_latency();
    ha_request request;
    longint worst_request;
    longint worst_grant;
    longint worst_comp;
    logic [LINE_BITS-1:0] line;

    cycle_limit = 30000;
    power_on();
    channels_at_once();
    env.log_snoops = 1;
    env.scoreboard.measuring = 1;
    worst_request = 0;
    worst_grant = 0;

    // Comp on a miss and on a hit
    start_measure();
    request = send_request(3, make_line(0, 7, 500), READ_SHARED);
    wait_done(request, 2000);
    request = send_request(4, make_line(0, 7, 500), READ_SHARED);
    wait_done(request, 2000);
    worst_comp = env.scoreboard.worst_comp_latency;
    $display("BENCH Comp after %0d cycles", worst_comp);
    check(worst_comp >= 0 && worst_comp <= 7, $sformatf("Comp took %0d cycles, the specification gives 7", worst_comp));

    // ReadUnique on a line that two other pairs share
    line = make_line(1, 9, 501);
    share_line(line, 32'h0000_0006);
    start_measure();
    measure_round(send_request(3, line, READ_UNIQUE), "SnpInv round", worst_request, worst_grant);

    // ReadShared on a line held Unique elsewhere
    line = make_line(2, 11, 502);
    request = send_request(5, line, READ_UNIQUE);
    wait_done(request, 2000);
    start_measure();
    measure_round(send_request(6, line, READ_SHARED), "SnpShared round", worst_request, worst_grant);

    // ReadUnique by the other core of the only sharing pair, whose first snoop goes to its own pair
    line = make_line(0, 15, 503);
    request = env.offer(12, line, READ_SHARED);
    wait_done(request, 2000);
    start_measure();
    measure_round(env.offer(13, line, READ_UNIQUE), "own-pair SnpInv round", worst_request, worst_grant);

    // Miss on a full set
    fill_set(3, 13, 600, 32'h0000_0100);
    start_measure();
    measure_round(send_request(9, make_line(3, 13, 700), READ_UNIQUE), "eviction round", worst_request, worst_grant);

    $display("FIGURE request_latency_cycles %0d", worst_request);
    $display("FIGURE grant_latency_cycles %0d", worst_grant);
    $display("FIGURE comp_latency_cycles %0d", worst_comp);
    env.scoreboard.measuring = 0;
    settle(2000);
    check_counters("after the latency cases");
  endtask

  // BURST OF 64 REQUESTS OVER THE BANKS
  task test_burst();
    ha_request requests[$];
    longint first;
    longint last;

    cycle_limit = 20000;
    power_on();
    channels_at_once();
    for (int round = 0; round < 2; round++) begin
      requests.delete();
      for (int i = 0; i < 64; i++)
        requests.push_back(send_request(i % PAIRS, make_line(i % NUM_BANKS, (i / NUM_BANKS) * 5 + round, 800 + round),
                                   (i % 3 == 0) ? READ_UNIQUE : READ_SHARED));
      foreach (requests[i])
        wait_done(requests[i], 4000);
      first = requests[0].sent_cycle;
      last = requests[63].sent_cycle;
      $display("BENCH burst %0d: 64 requests accepted in %0d cycles", round, last - first + 1);
      if (round == 0)
        $display("FIGURE burst_cycles %0d", last - first + 1);
      check(last - first + 1 <= 64, $sformatf("64 requests took %0d cycles to be accepted", last - first + 1));
      settle(2000);
    end
    check_counters("after the bursts");
  endtask

  // RANDOM TRAFFIC WITH EVICTIONS, CREDIT STALLS AND REORDERED CHANNELS
  task test_random();
    logic [31:0] value;

    cycle_limit = 60000;
    power_on();
    channels_random(2);
    env.traffic.sets_per_bank = 12;
    env.traffic.lines_per_set = 11;
    env.traffic.set_stride = 21;
    env.traffic.unique_percent = 35;
    env.traffic.offer_percent = 70;
    env.traffic.core_limit = 4;
    env.traffic.total_limit = 160;
    env.traffic.upgrades = 1;
    env.traffic.drop_percent = 20;
    env.reserved_requests = 2;
    env.cores.reserved_acks = 2;
    errors_sent = 4;
    env.traffic_on = 1;
    cycles(16000);
    env.traffic_on = 0;
    settle(20000);
    check_counters("after random traffic");
    reg_read(REG_ERROR_COUNT, value);
    check(value == errors_sent, $sformatf("ERROR_COUNT reads %0d after %0d reserved opcodes", value, errors_sent));
    reg_read(REG_ERROR_LOG, value);
    check(value[31] && (value[30:28] == 1 || value[30:28] == 2), $sformatf("ERROR_LOG reads %h", value));
    check_retry_list_empty();
  endtask

  // EVICTION-HEAVY TRAFFIC
  task test_eviction();
    longint start_accepted;
    longint start_decided;
    longint start_retries;
    longint decided;

    cycle_limit = 60000;
    power_on();
    channels_at_once();
    env.traffic.sets_per_bank = 8;
    env.traffic.lines_per_set = 16;
    env.traffic.set_stride = 31;
    env.traffic.unique_percent = 30;
    env.traffic.offer_percent = 100;
    env.traffic.core_limit = 8;
    env.traffic.total_limit = 250;
    env.traffic.upgrades = 1;
    env.traffic_on = 1;
    cycles(3000);
    start_accepted = env.accepted;
    start_decided = env.scoreboard.comps + env.scoreboard.retries;
    start_retries = env.scoreboard.retries;
    cycles(8000);
    decided = env.scoreboard.comps + env.scoreboard.retries - start_decided;
    $display("FIGURE eviction_accepted_per_kcycle %0d", (env.accepted - start_accepted) / 8);
    $display("FIGURE eviction_retries_per_krequest %0d",
             decided > 0 ? (env.scoreboard.retries - start_retries) * 1000 / decided : 0);
    env.traffic_on = 0;
    settle(20000);
    check_counters("after eviction traffic");
    check_retry_list_empty();
  endtask

  // DIRECTED CASES OF THE DESIGN REVIEW

  // DR-1: two pairs miss on one line in a full set, so the line must land in one way only
  task review_one_line_one_way();
    ha_request first;
    ha_request second;
    ha_request probe;
    logic [LINE_BITS-1:0] line;

    fill_set(1, 10, 1000, 32'h0010_0000);
    line = make_line(1, 10, 1100);
    wait_credits(2);
    first = send_request(1, line, READ_SHARED);
    second = send_request(2, line, READ_SHARED);
    wait_done(first, 4000);
    wait_done(second, 4000);
    check(first.response_retry && second.response_retry, "DR-1: a miss on a full set did not get Retry");
    check(second.sent_cycle == first.sent_cycle + 1, "DR-1: the two misses did not arrive in consecutive cycles");
    probe = send_request(3, line, READ_UNIQUE);
    wait_done(probe, 4000);
    settle(4000);
  endtask

  // DR-2: same-set requests in consecutive cycles, in both orders of ReadShared and ReadUnique
  task review_same_set();
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;

    // Two misses to one full set
    fill_set(2, 20, 1200, 32'h0020_0000);
    wait_credits(2);
    first = send_request(4, make_line(2, 20, 1300), READ_SHARED);
    second = send_request(5, make_line(2, 20, 1301), READ_UNIQUE);
    wait_done(first, 4000);
    wait_done(second, 4000);
    check(first.response_retry && second.response_retry, "DR-2: misses on a full set did not both get Retry");
    settle(4000);

    // ReadUnique then ReadShared on one shared line
    line = make_line(2, 21, 1302);
    share_line(line, 32'h0000_0060);
    wait_credits(2);
    first = send_request(7, line, READ_UNIQUE);
    second = send_request(8, line, READ_SHARED);
    wait_done(first, 4000);
    wait_done(second, 4000);
    check(second.response_retry, "DR-2: ReadShared behind a ReadUnique of the same line got Comp");
    settle(4000);

    // ReadShared then ReadUnique on one shared line
    line = make_line(2, 22, 1303);
    share_line(line, 32'h0000_0060);
    wait_credits(2);
    first = send_request(9, line, READ_SHARED);
    second = send_request(10, line, READ_UNIQUE);
    wait_done(first, 4000);
    wait_done(second, 4000);
    settle(4000);

    // Different lines of one set, both orders, with hits and allocations
    line = make_line(0, 23, 1304);
    share_line(line, 32'h0000_0800);
    wait_credits(4);
    first = send_request(12, make_line(0, 23, 1305), READ_UNIQUE);
    second = send_request(13, line, READ_UNIQUE);
    void'(send_request(14, make_line(0, 23, 1306), READ_SHARED));
    void'(send_request(15, line, READ_SHARED));
    wait_done(second, 4000);
    settle(4000);
  endtask

  // DR-3: filter writes of hits queued behind a backlog while an install writes the same set
  task review_write_queue();
    ha_request evicting;
    ha_request probes[$];
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] others[$];

    fill_set(3, 30, 1400, 32'h0040_0000);
    for (int i = 0; i < 16; i++) begin
      line = make_line(3, 31 + i, 1500);
      others.push_back(line);
      share_line(line, 32'h0040_0000);
    end

    env.cores.hold_acks = 1;
    evicting = send_request(23, make_line(3, 30, 1600), READ_SHARED);
    cycles(30);
    for (int round = 0; round < 3; round++) begin
      for (int way = 0; way < WAYS; way++) begin
        int pair;
        pair = round * 8 + way;
        if (env.cores.may_request(core_of(pair), make_line(3, 30, 1400 + way), 0, 0))
          void'(send_request(pair, make_line(3, 30, 1400 + way), READ_SHARED));
        if (env.cores.may_request(core_of(pair), others[(round * 8 + way) % 16], 0, 0))
          void'(send_request(pair, others[(round * 8 + way) % 16], READ_SHARED));
      end
      if (round == 1)
        env.cores.hold_acks = 0;
      cycles(3);
    end
    env.cores.hold_acks = 0;
    wait_done(evicting, 4000);
    settle(4000);

    // Every line of the set must now be snooped at exactly its sharers
    for (int way = 0; way < WAYS; way++)
      probes.push_back(send_request(31, make_line(3, 30, 1400 + way), READ_UNIQUE));
    probes.push_back(send_request(31, make_line(3, 30, 1600), READ_UNIQUE));
    foreach (probes[i])
      wait_done(probes[i], 8000);
    settle(8000);
  endtask

  // DR-4: twelve pairs ask for one line under eviction in consecutive cycles
  task review_twelve_waiters();
    ha_request requests[$];
    logic [LINE_BITS-1:0] line;

    fill_set(0, 40, 1700, 32'h0100_0000);
    line = make_line(0, 40, 1800);
    wait_credits(8);
    env.cores.hold_acks = 1;
    for (int pair = 0; pair < 12; pair++)
      requests.push_back(send_request(pair, line, (pair % 3 == 2) ? READ_UNIQUE : READ_SHARED));
    cycles(40);
    env.cores.hold_acks = 0;
    foreach (requests[i])
      wait_done(requests[i], 8000);
    for (int i = 1; i < 12; i++)
      check(requests[i].grant_cycle > requests[i - 1].grant_cycle,
            $sformatf("DR-4: waiter %0d granted before waiter %0d", i, i - 1));
    settle(4000);
    check_retry_list_empty();
  endtask

  // DR-7: three ReadUnique wait on one shared line and a newcomer arrives after the first Grant
  task review_grant_order();
    ha_request waiters[$];
    ha_request newcomer;
    logic [LINE_BITS-1:0] line;

    line = make_line(1, 50, 1900);
    share_line(line, 32'h0000_3000);
    wait_credits(3);
    env.cores.ack_delay_min = 10;
    env.cores.ack_delay_max = 10;
    for (int pair = 14; pair < 17; pair++)
      waiters.push_back(send_request(pair, line, READ_UNIQUE));
    while (waiters[0].status != REQUEST_GRANTED && env.cycle < cycle_limit)
      cycles(1);
    newcomer = send_request(17, line, READ_UNIQUE);
    waiters.push_back(newcomer);
    foreach (waiters[i])
      wait_done(waiters[i], 8000);
    for (int i = 1; i < 4; i++)
      check(waiters[i].grant_cycle > waiters[i - 1].grant_cycle,
            $sformatf("DR-7: ReadUnique %0d granted before ReadUnique %0d", i, i - 1));
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;
    settle(4000);
  endtask

  // DR-10: the snoop overtakes the Comp of the same line on the way to the pair
  task review_snoop_passes_comp();
    ha_request first;
    ha_request second;
    int held;
    logic [LINE_BITS-1:0] line;

    line = make_line(2, 60, 2000);
    held = env.cores.held_count;
    env.completion_port.delay_min = 40;
    env.completion_port.delay_max = 40;
    wait_credits(2);
    first = send_request(18, line, READ_SHARED);
    second = send_request(19, line, READ_UNIQUE);
    wait_done(second, 4000);
    check(env.cores.held_count > held, "DR-10: the snoop did not reach the pair ahead of its Comp");
    env.completion_port.delay_min = 0;
    env.completion_port.delay_max = 0;
    settle(4000);
  endtask

  task test_review();
    cycle_limit = 120000;
    power_on();
    channels_at_once();
    review_one_line_one_way();
    review_same_set();
    review_write_queue();
    review_twelve_waiters();
    review_grant_order();
    review_snoop_passes_comp();
    check_counters("after the review cases");
    tracker_cases();
  endtask

  // DR-5: releases during back-to-back lookups to one bank
  task review_release_stream();
    ha_request evictions[$];
    logic [LINE_BITS-1:0] hits[$];

    for (int set = 0; set < 6; set++)
      fill_set(0, 100 + set, 2100, PAIRS'(1) << (24 + set));
    for (int i = 0; i < 64; i++) begin
      logic [LINE_BITS-1:0] line;
      line = make_line(0, 120 + i, 2200);
      hits.push_back(line);
    end
    fill_hits : foreach (hits[i]) begin
      ha_request request;
      request = send_request(30, hits[i], READ_SHARED);
      if (i % 8 == 7)
        wait_done(request, 4000);
    end
    settle(4000);

    env.cores.ack_delay_min = 10;
    env.cores.ack_delay_max = 60;
    for (int set = 0; set < 6; set++)
      evictions.push_back(send_request(set, make_line(0, 100 + set, 2300), (set % 2) ? READ_UNIQUE : READ_SHARED));
    for (int round = 0; round < 300; round++) begin
      int pair;
      pair = round % 30;
      if (env.cores.may_request(core_of(pair), hits[round % 64], 0, 0))
        void'(send_request(pair, hits[round % 64], READ_SHARED));
      cycles(1);
    end
    foreach (evictions[i])
      wait_done(evictions[i], 8000);
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;
    settle(8000);
  endtask

  // DR-6: completion and snoop credits withheld for long stretches, with an eviction of 32 sharers
  task review_credit_stalls();
    ha_request evicting;
    int retries_before;
    int stall_percent;
    int stalled;

    fill_set(2, 200, 2400, 32'hFFFF_FFFF);
    channels_random(3);
    env.traffic.sets_per_bank = 10;
    env.traffic.lines_per_set = 10;
    env.traffic.set_stride = 17;
    env.traffic.unique_percent = 30;
    env.traffic.offer_percent = 80;
    env.traffic.core_limit = 4;
    env.traffic.total_limit = 200;
    env.traffic_on = 1;
    cycles(1000);
    evicting = env.offer(0, make_line(2, 200, 2500), READ_UNIQUE);
    cycles(5);
    env.snoop_port.stall_until = env.cycle + 400;
    cycles(100);
    retries_before = env.scoreboard.retries;

    // Hold the random completion stall off for the Retry window. A stall drawn just before it can last the whole
    // window, and then no Retry can leave whatever the home does.
    stall_percent = env.completion_port.stall_percent;
    env.completion_port.stall_percent = 0;
    env.completion_port.stall_until = 0;
    stalled = 0;
    repeat (250) begin
      cycles(1);
      if (env.cycle < env.completion_port.stall_until)
        stalled++;
    end
    check(stalled == 0, $sformatf("DR-6: the bench withheld completion credits for %0d cycles of the Retry window",
                                  stalled));
    check(env.scoreboard.retries > retries_before, "DR-6: no Retry left while snoop credits were withheld");
    env.completion_port.stall_percent = stall_percent;
    cycles(250);
    env.completion_port.stall_until = env.cycle + 700;
    cycles(900);
    env.snoop_port.stall_until = env.cycle + 300;
    env.completion_port.stall_until = env.cycle + 500;
    cycles(2000);
    env.traffic_on = 0;
    wait_done(evicting, 20000);
    channels_at_once();
    settle(20000);
  endtask

  // The retry list fills: requests wait on evictions whose acknowledges are held back
  task review_retry_list_full();
    ha_request requests[$];
    logic [31:0] status;
    int sent_before;

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int set = 0; set < 6; set++)
        fill_set(bank, 230 + set, 2600, 32'h4000_0000);
    env.cores.hold_acks = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int set = 0; set < 6; set++)
        requests.push_back(send_request(bank * 6 + set, make_line(bank, 230 + set, 2700), READ_SHARED));
    cycles(40);
    for (int round = 0; round < 12; round++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int set = 0; set < 6; set++)
          if (round * 2 + 1 < PAIRS)
            requests.push_back(send_request((bank * 6 + set + round + 1) % 30, make_line(bank, 230 + set, 2701 + round),
                                            READ_SHARED));
    sent_before = 0;
    while (env.accepted != sent_before) begin
      sent_before = env.accepted;
      cycles(200);
    end
    reg_read(REG_STATUS, status);
    check(status[1] == 1 && status[24:16] == RETRY_ENTRIES,
          $sformatf("STATUS reads %h with %0d requests waiting and more offered", status, env.scoreboard.outstanding()));
    check(env.waiting_send.size() > 0, "retry list test: every request was taken");
    env.cores.hold_acks = 0;
    foreach (requests[i])
      wait_done(requests[i], 40000);
    settle(20000);
    check_retry_list_empty();
  endtask

  task test_review_flow();
    cycle_limit = 150000;
    power_on();
    channels_at_once();
    review_release_stream();
    review_credit_stalls();
    review_retry_list_full();
    check_counters("after the flow cases");
    check_retry_list_empty();
  endtask

  // CORE RESET ALONE IN MID-TRAFFIC
  task core_reset_in_traffic(int round);
    ha_request first;
    longint credit_cycle;
    int stale_before;
    logic [31:0] value;
    bit read_done;
    logic [31:0] read_data;

    // Snoops outstanding and acknowledges held back when the reset hits
    env.cores.hold_acks = 1;
    cycles(60);
    check(env.cores.responses.size() > 0 || env.scoreboard.unconsumed_snoops() > 0,
          "core reset: no snoop was outstanding when the reset was applied");
    #(period_ns / 3.0);
    bus.rst_n = 0;
    env.reset_begin();
    env.traffic_on = 0;
    $display("BENCH core reset %0d at cycle %0d with %0d acknowledges to go stale", round, env.cycle, env.stale.size());
    stale_before = env.stale_sent;

    // The AXI slave holds its ready signals low while the core domain is in reset
    cycles(8);
    read_done = 0;
    fork
      begin
        logic [1:0] response;
        bit ok;
        axi.read(REG_CTRL, read_data, response, ok);
        read_done = 1;
      end
      begin
        // Test mode bypasses the reset synchronizers; raised only while rst_n is held, it changes nothing
        bus.test_mode = 1;
        cycles(10);
        bus.test_mode = 0;
        cycles(20);
        check(!read_done, "core reset: an AXI read finished while rst_n was asserted");
        between_clock_edges();
        bus.rst_n = 1;
        env.reset_end();
      end
    join
    mark_clear();
    base_stale = stale_before;
    check(read_data == 32'h0, $sformatf("core reset: CTRL reads %h after the reset, it was written 0", read_data));
    reg_write(REG_CTRL, 32'h1, 4'hF, 0);
    reg_read(REG_STATUS, value);
    check(value[0] == 0 || env.request_port.credits_seen > 0, "core reset: STATUS.READY high count_at_start the filter is cleared");

    // A request waits for the first credit and goes in that cycle
    first = send_request(5, make_line(1, 3, 3000 + round), READ_UNIQUE);
    while (env.request_port.credits_seen == 0 && env.cycle < cycle_limit)
      cycles(1);
    credit_cycle = env.request_port.first_credit_cycle;
    wait_done(first, 4000);
    check(first.sent_cycle == credit_cycle + 1,
          $sformatf("core reset: first request sent in cycle %0d, the first credit came in cycle %0d",
                    first.sent_cycle, credit_cycle));
    check(credit_cycle - env.release_cycle >= SETS,
          $sformatf("core reset: credits returned %0d cycles after release", credit_cycle - env.release_cycle));

    reg_read(REG_STATUS, value);
    check(value[0] == 1, "core reset: STATUS.READY low once credits are back");

    env.traffic_on = 1;
    cycles(1500);
    env.traffic_on = 0;
    settle(10000);
    check(env.stale_sent > stale_before, "core reset: no stale acknowledge was sent after the reset");
    check_counters("after the core reset");
  endtask

  task test_core_reset();
    cycle_limit = 60000;
    power_on();
    channels_random(0);
    env.traffic.sets_per_bank = 12;
    env.traffic.lines_per_set = 10;
    env.traffic.set_stride = 19;
    env.traffic.unique_percent = 40;
    env.traffic.offer_percent = 80;
    env.traffic.core_limit = 4;
    env.traffic_on = 1;
    cycles(1500);
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_CTRL, 32'h0, 4'hF, 0);
      env.traffic_on = 1;
      cycles(400);
      core_reset_in_traffic(round);
    end
  endtask

  // AXI4-LITE REGISTERS
  task axi_register_map();
    logic [31:0] value;
    logic [1:0] response;
    bit ok;
    logic [11:0] unmapped[$];

    reg_expect(REG_ID, 32'h5348_4104, "ID");
    reg_expect(REG_CONFIG, 32'h0010_041C, "CONFIG");
    reg_expect(REG_CTRL, 32'h0000_0001, "CTRL");
    reg_expect(REG_CLEAR, 32'h0, "CLEAR");
    reg_read(REG_STATUS, value);
    check(value == 32'h1, $sformatf("STATUS reads %h when idle", value));
    reg_expect(REG_ERROR_LOG, 32'h0, "ERROR_LOG");
    reg_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF, 4'hF, 0);
    reg_write(REG_CONFIG, 32'h0, 4'hF, 1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 2);
    reg_write(REG_REQUESTS, 32'h1234_5678, 4'hF, 0);
    reg_expect(REG_ID, 32'h5348_4104, "ID after a write");
    reg_expect(REG_CONFIG, 32'h0010_041C, "CONFIG after a write");
    reg_expect(REG_REQUESTS, 32'h0, "REQUESTS after a write");

    // Strobes select bytes
    reg_write(REG_CTRL, 32'h0, 4'hE, 0);
    reg_expect(REG_CTRL, 32'h1, "CTRL after a write without byte 0");
    reg_write(REG_CTRL, 32'hFFFF_FF00, 4'h1, 1);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write of byte 0");
    reg_write(REG_CTRL, 32'h1, 4'hF, 2);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing 1");

    // Addresses with no register
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi.read(unmapped[i], value, response, ok);
      check(ok && response == 2'b10 && value == 0,
            $sformatf("read of unmapped %h answered %0d with %h", unmapped[i], response, value));
      axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, response, ok);
      check(ok && response == 2'b10, $sformatf("write of unmapped %h answered %0d", unmapped[i], response));
    end
  endtask

  // Single requests on both phases of axi_clk, and in consecutive clk cycles
  task axi_both_phases();
    ha_request request;
    clear_counters();
    for (int i = 0; i < 12; i++) begin
      request = send_request(i, make_line(i % NUM_BANKS, 90 + i, 3100), READ_SHARED);
      wait_done(request, 2000);
      cycles(7 + (i % 2));
    end
    for (int i = 0; i < 16; i++)
      void'(send_request(i + 12, make_line(i % NUM_BANKS, 110 + i, 3101), READ_SHARED));
    settle(4000);
    check_counters("after requests on both clock phases");
  endtask

  task axi_count_enable_and_clear();
    logic [31:0] count_at_start;
    logic [31:0] value;
    settle(4000);
    reg_write(REG_CTRL, 32'h0, 4'hF, 0);
    cycles(8);
    reg_read(REG_REQUESTS, count_at_start);
    env.traffic_on = 1;
    cycles(600);
    env.traffic_on = 0;
    settle(8000);
    cycles(16);
    reg_expect(REG_REQUESTS, count_at_start, "REQUESTS with COUNT_ENABLE low");
    reg_write(REG_CTRL, 32'h1, 4'hF, 0);
    cycles(8);

    // Clear with counts standing
    env.traffic_on = 1;
    cycles(300);
    env.traffic_on = 0;
    settle(8000);
    cycles(16);
    reg_read(REG_REQUESTS, value);
    check(value > count_at_start, "REQUESTS did not count with COUNT_ENABLE high");
    clear_counters();
    check_counters("after CLEAR");
    reg_expect(REG_ERROR_LOG, 32'h0, "ERROR_LOG after CLEAR");
    reg_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after CLEAR");
  endtask

  task axi_error_log();
    logic [31:0] value;
    logic [95:0] flit;
    ha_request request;
    clear_counters();
    request = env.offer(9, make_line(2, 140, 3200), 3);
    wait_done(request, 2000);
    settle(2000);
    cycles(16);
    reg_read(REG_ERROR_LOG, value);
    flit = request_flit(3, 9, request.txn, request.line);
    check(value[31] == 1 && value[30:28] == 1 && value[27:0] == flit[27:0],
          $sformatf("ERROR_LOG reads %h after a request with opcode 3 (flit %h)", value, flit));
    reg_expect(REG_ERROR_COUNT, 32'h1, "ERROR_COUNT after one reserved opcode");
    check(request.response_unique, "a request with opcode 3 was not handled as ReadUnique");

    // A second error keeps the first in the log
    env.cores.reserved_acks = 1;
    request = send_request(10, make_line(2, 140, 3200), READ_SHARED);
    wait_done(request, 2000);
    settle(2000);
    cycles(16);
    reg_read(REG_ERROR_LOG, value);
    check(value[30:28] == 1, $sformatf("ERROR_LOG reads %h after a second error", value));
    reg_expect(REG_ERROR_COUNT, 32'h2, "ERROR_COUNT after a reserved acknowledge");
    clear_counters();
    reg_expect(REG_ERROR_LOG, 32'h0, "ERROR_LOG after CLEAR");

    // A GrantAck for an entry that waits for none is dropped and logged
    flit = '0;
    flit[1:0] = SRSP_GRANT_ACK;
    flit[6:2] = 5'd7;
    flit[51:45] = {5'(VICTIM_DEPTH - 1), 2'd1};
    flit[52] = env.scoreboard.epoch_now[0];
    env.inject_response(flit[63:0]);
    settle(2000);
    cycles(16);
    reg_read(REG_ERROR_LOG, value);
    check(value[31] == 1 && value[30:28] == 3 && value[27:0] == flit[27:0],
          $sformatf("ERROR_LOG reads %h after a GrantAck that no entry waits for (flit %h)", value, flit[63:0]));
    reg_expect(REG_ERROR_COUNT, 32'h1, "ERROR_COUNT after a GrantAck that no entry waits for");
    reg_expect(REG_GRANT_ACKS, 32'h0, "GRANT_ACKS after a GrantAck that no entry waits for");
    clear_counters();
  endtask

  // AXI reset alone in mid-traffic: registers return to reset values, counting goes on
  task axi_reset_in_traffic();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint sent_at_assert;
    longint sent_at_release;

    clear_counters();
    reg_write(REG_CTRL, 32'h0, 4'hF, 0);
    env.traffic_on = 1;
    cycles(200);

    // A read in flight is dropped
    fork
      axi.read(REG_ID, data, response, ok);
      begin
        cycles(1);
        #(period_ns / 3.0);
        bus.axi_rst_n = 0;
        sent_at_assert = env.scoreboard.requests_sent;
      end
    join_any
    axi.drop();
    cycles(20);
    check(!bus.s_axi_awready && !bus.s_axi_wready && !bus.s_axi_arready, "AXI reset: a ready signal is high during the reset");
    @(negedge bus.axi_clk);
    @(negedge bus.clk);
    bus.axi_rst_n = 1;
    sent_at_release = env.scoreboard.requests_sent;

    // An access in the first cycle after the reset ends
    axi.read(REG_CTRL, data, response, ok, 1);
    check(ok && data == 32'h1, $sformatf("AXI reset: CTRL reads %h after the reset", data));
    cycles(400);
    env.traffic_on = 0;
    settle(8000);
    cycles(16);

    // Counting resumes while the reset holds CTRL at 1, some cycles after the assertion
    reg_read(REG_REQUESTS, value);
    check(value + 2 >= env.scoreboard.requests_sent - sent_at_release
          && value <= env.scoreboard.requests_sent - sent_at_assert + 2,
          $sformatf("AXI reset: REQUESTS reads %0d, %0d requests came after the assertion and %0d after the release",
                    value, env.scoreboard.requests_sent - sent_at_assert, env.scoreboard.requests_sent - sent_at_release));
    reg_expect(REG_STATUS, 32'h1, "STATUS after the AXI reset");
  endtask

  // Concurrent write and read of CTRL: the read may see either value
  task axi_read_with_write();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_ok;
    bit write_ok;
    fork
      axi.write(REG_CTRL, 32'h0, 4'hF, 0, write_response, write_ok);
      axi.read(REG_CTRL, data, read_response, read_ok);
    join
    check(read_ok && write_ok && data <= 1, $sformatf("CTRL read beside a write gave %h", data));
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write beside a read");
    reg_write(REG_CTRL, 32'h1, 4'hF, 0);
  endtask

  task test_axi();
    cycle_limit = 60000;
    power_on();
    channels_at_once();
    env.traffic.sets_per_bank = 16;
    env.traffic.lines_per_set = 9;
    env.traffic.set_stride = 13;
    env.traffic.unique_percent = 30;
    env.traffic.offer_percent = 50;
    axi_register_map();
    axi_both_phases();
    axi_count_enable_and_clear();
    axi_error_log();
    axi_read_with_write();
    axi_reset_in_traffic();
    channels_random(0);
    env.traffic_on = 1;
    cycles(500);
    env.traffic_on = 0;
    settle(8000);
  endtask

  // The register map alone, short enough for a gate-level netlist
  task test_registers();
    cycle_limit = 5000;
    power_on();
    axi_register_map();
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS
  // Each case follows one step list of the models on an 8-way set, with filler lines held by pair 31 where the
  // step list needs a set with two ways.

  // Fills six ways of a set, leaving two Invalid
  task six_fillers(int bank, int set, int tag);
    ha_request requests[$];
    for (int way = 0; way < WAYS - 2; way++)
      requests.push_back(send_request(31, make_line(bank, set, tag + way), READ_SHARED));
    foreach (requests[i])
      wait_done(requests[i], 4000);
  endtask

  task expect_response(ha_request request, bit retry, string name);
    wait_done(request, 8000);
    check(request.response_retry == retry, $sformatf("%s: %s got %s", name, request.describe(),
                                                      request.response_retry ? "Retry" : "Comp"));
  endtask

  // messages_dr1: two pairs miss on one line in a full set
  task model_two_misses_one_line();
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    six_fillers(0, 60, 5000);
    void'(send_request(1, make_line(0, 60, 5010), READ_SHARED));
    void'(send_request(1, make_line(0, 60, 5011), READ_SHARED));
    settle(4000);
    line = make_line(0, 60, 5012);
    env.cores.hold_acks = 1;
    first = send_request(1, line, READ_SHARED);
    cycles(12);
    second = send_request(0, line, READ_SHARED);
    cycles(20);
    env.cores.hold_acks = 0;
    expect_response(first, 1, "messages_dr1");
    expect_response(second, 1, "messages_dr1");
    check(first.grant_cycle < second.grant_cycle, "messages_dr1: the Grants left out of arrival order");
    check(!second.expected_unique, "messages_dr1: the second ReadShared was not granted Shared");
    expect_response(send_request(2, line, READ_UNIQUE), 1, "messages_dr1 probe");
    settle(4000);
  endtask

  // messages_dr10: a pair that is being snooped asks for the same line Unique
  task model_upgrade_while_snooped();
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    line = make_line(1, 61, 5020);
    expect_response(send_request(1, line, READ_SHARED), 0, "messages_dr10 setup");
    settle(2000);
    env.snoop_port.delay_min = 30;
    env.snoop_port.delay_max = 30;
    first = send_request(0, line, READ_UNIQUE);
    cycles(10);
    second = send_request(1, line, READ_UNIQUE);
    expect_response(first, 1, "messages_dr10");
    expect_response(second, 1, "messages_dr10");
    check(first.grant_cycle < second.grant_cycle, "messages_dr10: the Grants left out of arrival order");
    check(first.expected_unique && second.expected_unique, "messages_dr10: a Grant was not Unique");
    env.snoop_port.delay_min = 0;
    env.snoop_port.delay_max = 0;
    settle(4000);
  endtask

  // messages_dr7: after its Grant, a pair drops the line and asks again while another pair waits on the entry
  task model_newcomer_behind_waiter();
    ha_request upgrading;
    ha_request waiting;
    ha_request again;
    logic [LINE_BITS-1:0] line;
    line = make_line(2, 62, 5030);
    share_line(line, 32'h0000_0003);
    env.cores.ack_delay_min = 12;
    env.cores.ack_delay_max = 12;
    upgrading = send_request(1, line, READ_UNIQUE);
    cycles(2);
    waiting = send_request(0, line, READ_UNIQUE);
    while (upgrading.status != REQUEST_GRANTED && env.cycle < cycle_limit)
      cycles(1);
    while (env.cores.state(core_of(1), line) == CACHE_INVALID && env.cycle < cycle_limit)
      cycles(1);
    env.cores.cache[core_of(1)].delete(line);
    again = send_request(1, line, READ_SHARED);
    expect_response(waiting, 1, "messages_dr7");
    expect_response(again, 1, "messages_dr7");
    check(waiting.grant_cycle < again.grant_cycle, "messages_dr7: the newcomer was granted before the waiter");
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;
    settle(4000);
  endtask

  // messages_stale: a Grant held in the completion channel while another miss evicts in the same set
  task model_grant_held_in_channel();
    ha_request first;
    ha_request second;
    fill_set(3, 63, 5040, 32'h0000_0002);
    env.completion_port.delay_min = 60;
    env.completion_port.delay_max = 60;
    first = send_request(1, make_line(3, 63, 5050), READ_SHARED);
    cycles(30);
    second = send_request(0, make_line(3, 63, 5051), READ_UNIQUE);
    wait_done(first, 8000);
    wait_done(second, 8000);
    env.completion_port.delay_min = 0;
    env.completion_port.delay_max = 0;
    settle(4000);
    expect_response(send_request(2, make_line(3, 63, 5050), READ_UNIQUE), 1, "messages_stale probe");
    settle(4000);
  endtask

  // messages_way_match: a ReadUnique hits the installed way between the install and the Grant
  task model_hit_before_grant(int offset);
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    fill_set(0, 64 + offset + 2, 5060, 32'h0000_0001);
    line = make_line(0, 64 + offset + 2, 5070);
    env.cores.hold_acks = 1;
    first = send_request(1, line, READ_SHARED);
    cycles(20);
    if (offset < 0)
      second = send_request(0, line, READ_UNIQUE);
    cycles(offset < 0 ? -offset : 0);
    env.cores.hold_acks = 0;
    cycles(offset > 0 ? offset : 0);
    if (offset >= 0)
      second = send_request(0, line, READ_UNIQUE);
    expect_response(first, 1, "messages_way_match");
    expect_response(second, 1, "messages_way_match");
    check(first.grant_cycle < second.grant_cycle, "messages_way_match: the Grants left out of arrival order");
    settle(4000);
  endtask

  // pipeline_dr2: two requests for one line of a set with Invalid ways, a few cycles apart, in both orders
  task model_same_line_close(int gap, bit unique_first);
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    line = make_line(1, 70 + gap * 2 + unique_first, 5080);
    wait_credits(2);
    first = send_request(1, line, unique_first ? READ_UNIQUE : READ_SHARED);
    cycles(gap);
    second = send_request(0, line, unique_first ? READ_SHARED : READ_UNIQUE);
    expect_response(first, 0, "pipeline_dr2");
    expect_response(second, 1, "pipeline_dr2");
    settle(4000);
  endtask

  // pipeline_dr3 and pipeline_install_stall: an install while lookups keep the bank busy
  task model_install_in_traffic(int offset);
    ha_request upgrade;
    ha_request other;
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] neighbour;
    line = make_line(2, 80 + offset + 2, 5090);
    neighbour = make_line(2, 80 + offset + 2, 5091);
    expect_response(send_request(1, line, READ_SHARED), 0, "pipeline_dr3 setup");
    settle(2000);
    env.cores.hold_acks = 1;
    upgrade = send_request(0, line, READ_UNIQUE);
    cycles(20);
    for (int i = 0; i < 24; i++)
      void'(send_request(8 + i, make_line(2, 150 + i, 5092 + offset + 2), READ_SHARED));
    cycles(4);
    if (offset < 0)
      other = send_request(1, neighbour, READ_SHARED);
    cycles(offset < 0 ? -offset : 0);
    env.cores.hold_acks = 0;
    cycles(offset > 0 ? offset : 0);
    if (offset >= 0)
      other = send_request(1, neighbour, READ_SHARED);
    expect_response(upgrade, 1, "pipeline_dr3");
    expect_response(other, 0, "pipeline_install_stall");
    check(upgrade.expected_unique, "pipeline_dr3: the ReadUnique was not granted Unique");
    settle(4000);
    expect_response(send_request(2, neighbour, READ_UNIQUE), 1, "pipeline_install_stall probe");
    expect_response(send_request(3, line, READ_SHARED), 1, "pipeline_dr3 probe");
    settle(4000);
  endtask

  // pipeline_eviction_window: a miss for the incoming line just after the eviction's last acknowledge
  task model_miss_after_last_ack(int offset);
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    fill_set(3, 90 + offset + 2, 5100, 32'h0000_0001);
    line = make_line(3, 90 + offset + 2, 5110);
    env.cores.hold_acks = 1;
    first = send_request(1, line, READ_SHARED);
    cycles(20);
    if (offset < 0)
      second = send_request(0, line, READ_SHARED);
    cycles(offset < 0 ? -offset : 0);
    env.cores.hold_acks = 0;
    cycles(offset > 0 ? offset : 0);
    if (offset >= 0)
      second = send_request(0, line, READ_SHARED);
    expect_response(first, 1, "pipeline_eviction_window");
    wait_done(second, 8000);
    settle(4000);
    expect_response(send_request(3, line, READ_UNIQUE), 1, "pipeline_eviction_window probe");
    settle(4000);
  endtask

  task test_model();
    cycle_limit = 200000;
    power_on();
    channels_at_once();
    model_two_misses_one_line();
    model_upgrade_while_snooped();
    model_newcomer_behind_waiter();
    model_grant_held_in_channel();
    for (int offset = -2; offset <= 4; offset++)
      model_hit_before_grant(offset);
    for (int gap = 0; gap < 4; gap++) begin
      model_same_line_close(gap, 0);
      model_same_line_close(gap, 1);
    end
    for (int offset = -2; offset <= 4; offset++)
      model_install_in_traffic(offset);
    for (int offset = -2; offset <= 4; offset++)
      model_miss_after_last_ack(offset);
    check_counters("after the model cases");
  endtask

  // REPLACEMENT, TRACKER DEPTH AND WAITERS THAT MOVE

  // Replacement state of one set in each bank, kept by the Replacement section of the interface
  logic [LINE_BITS-1:0] way_line[NUM_BANKS][WAYS];
  bit way_unique[NUM_BANKS][WAYS];
  bit plru_node[NUM_BANKS][7];       // root, two middle nodes, four leaves
  int next_pair = 0;

  // Rounds that hold tracker entries, oldest first, and lines ready for more
  logic [LINE_BITS-1:0] spare_lines[NUM_BANKS][$];
  logic [LINE_BITS-1:0] age_line[NUM_BANKS][$];
  int age_entry[NUM_BANKS][$];
  ha_request age_head[NUM_BANKS][$];

  function void plru_clear(int bank);
    foreach (plru_node[bank][i])
      plru_node[bank][i] = 0;
    foreach (way_unique[bank][way])
      way_unique[bank][way] = 0;
  endfunction

  // Every node on the way's path points away from it
  function void plru_touch(int bank, int way);
    plru_node[bank][0] = (way < 4);
    plru_node[bank][1 + way / 4] = ((way / 2) % 2 == 0);
    plru_node[bank][3 + way / 2] = (way % 2 == 0);
  endfunction

  function int plru_victim(int bank, bit [WAYS-1:0] eligible);
    int half;
    int pair;
    int way;
    bit [3:0] pair_eligible;
    for (int k = 0; k < 4; k++)
      pair_eligible[k] = eligible[2 * k] | eligible[2 * k + 1];
    half = plru_node[bank][0];
    if (!pair_eligible[2 * half] && !pair_eligible[2 * half + 1])
      half = 1 - half;
    pair = 2 * half + plru_node[bank][1 + half];
    if (!pair_eligible[pair])
      pair = pair ^ 1;
    way = 2 * pair + plru_node[bank][3 + pair];
    if (!eligible[way])
      way = way ^ 1;
    return way;
  endfunction

  // Pairs 2 to 29 in turn, skipping those that the filter lists for the line or that wait for it
  function int take_pair(logic [LINE_BITS-1:0] line);
    for (int attempt = 0; attempt < 28; attempt++) begin
      next_pair = (next_pair + 1) % 28;
      if (!env.scoreboard.vector_of(line)[next_pair + 2] && !env.cores.busy(core_of(next_pair + 2), line))
        break;
    end
    return next_pair + 2;
  endfunction

  task wait_response(ha_request request, int limit);
    int waited;
    waited = 0;
    while (!request.response_seen && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!request.response_seen)
      conclude($sformatf("%s got no response after %0d cycles", request.describe(), limit));
  endtask

  // The first snoop logged from position start on for a line, or for any line of the set when line is zero
  function bit find_snoop(int start, int bank, int set, logic [LINE_BITS-1:0] line, output logic [95:0] flit);
    flit = '0;
    for (int i = start; i < env.snoop_flits.size(); i++) begin
      logic [LINE_BITS-1:0] seen;
      seen = env.snoop_flits[i][44:7];
      if (line_bank(seen) == bank && line_set(seen) == set && (line == 0 || seen == line)) begin
        flit = env.snoop_flits[i];
        return 1;
      end
    end
    return 0;
  endfunction

  task wait_snoop(int start, int bank, int set, logic [LINE_BITS-1:0] line, int limit, output logic [95:0] flit,
                  output bit found);
    int waited;
    waited = 0;
    found = find_snoop(start, bank, set, line, flit);
    while (!found && waited < limit) begin
      cycles(1);
      waited++;
      found = find_snoop(start, bank, set, line, flit);
    end
  endtask

  // A miss on the full set, whose snoops must name the way that the tree gives
  task evict_predicted(int bank, int set, int tag, bit [WAYS-1:0] held, output ha_request miss, output int victim);
    logic [95:0] flit;
    bit found;
    int start;

    victim = plru_victim(bank, ~held);
    start = env.snoop_flits.size();
    miss = send_request(take_pair(make_line(bank, set, tag)), make_line(bank, set, tag),
                        tag % 3 == 0 ? READ_UNIQUE : READ_SHARED);
    wait_response(miss, 2000);
    check(miss.response_retry, $sformatf("replacement: %s, a miss on a full set, got Comp", miss.describe()));
    // Snoops of the rounds that hold ways may still be leaving
    found = 0;
    for (int waited = 0; waited < 2000 && !found; waited++) begin
      for (int i = start; i < env.snoop_flits.size() && !found; i++) begin
        logic [LINE_BITS-1:0] line;
        line = env.snoop_flits[i][44:7];
        found = line_bank(line) == bank && line_set(line) == set;
        for (int way = 0; way < WAYS; way++)
          if (held[way] && line == way_line[bank][way])
            found = 0;
        flit = env.snoop_flits[i];
      end
      if (!found)
        cycles(1);
    end
    check(found && flit[1:0] == SNP_INVALIDATE && flit[44:7] == way_line[bank][victim],
          $sformatf("replacement: eviction in set %0d of bank %0d snoops line %h, the tree gives way %0d (line %h)",
                    set, bank, flit[44:7], victim, way_line[bank][victim]));
  endtask

  task finish_eviction(int bank, ha_request miss, int victim);
    wait_done(miss, 4000);
    way_line[bank][victim] = miss.line;
    way_unique[bank][victim] = miss.unique_request;
    plru_touch(bank, victim);
  endtask

  task hit_way(int bank, int way);
    ha_request hit;
    hit = send_request(take_pair(way_line[bank][way]), way_line[bank][way], READ_SHARED);
    wait_done(hit, 2000);
    check(hit.response_retry == way_unique[bank][way],
          $sformatf("replacement: a ReadShared hit on way %0d got %s", way, hit.response_retry ? "Retry" : "Comp"));
    way_unique[bank][way] = 0;
    plru_touch(bank, way);
  endtask

  // Fills one set in way order, then hits and evicts in a seeded order
  task replacement_set(int bank, int set, int steps);
    int tag;
    tag = 9000 + set * 64;
    plru_clear(bank);
    for (int way = 0; way < WAYS; way++) begin
      ha_request request;
      way_line[bank][way] = make_line(bank, set, tag);
      tag++;
      request = send_request(31, way_line[bank][way], READ_SHARED);
      wait_done(request, 2000);
      plru_touch(bank, way);
    end

    for (int step = 0; step < steps; step++) begin
      if ($urandom_range(9) < 5) begin
        hit_way(bank, $urandom_range(WAYS - 1));
      end
      else begin
        ha_request miss;
        int victim;
        evict_predicted(bank, set, tag, '0, miss, victim);
        finish_eviction(bank, miss, victim);
        tag++;
      end
    end
  endtask

  // Ways under ReadUnique rounds are passed over; each install touches its way when its acknowledges are let go
  task replacement_held(int bank, int set, int tag, bit [WAYS-1:0] held);
    ha_request upgrades[$];
    int ways[$];
    ha_request miss;
    int victim;

    for (int way = 0; way < WAYS; way++) begin
      if (held[way]) begin
        logic [95:0] flit;
        bit found;
        int start;
        env.cores.held_lines[way_line[bank][way]] = 1;
        start = env.snoop_flits.size();
        upgrades.push_back(send_request(take_pair(way_line[bank][way]), way_line[bank][way], READ_UNIQUE));
        ways.push_back(way);
        wait_snoop(start, bank, set, way_line[bank][way], 2000, flit, found);
        check(found, $sformatf("replacement: a ReadUnique on way %0d sent no snoop", way));
      end
    end
    evict_predicted(bank, set, tag, held, miss, victim);
    finish_eviction(bank, miss, victim);
    foreach (upgrades[i]) begin
      env.cores.held_lines.delete(way_line[bank][ways[i]]);
      wait_done(upgrades[i], 2000);
      way_unique[bank][ways[i]] = 1;
      plru_touch(bank, ways[i]);
    end
  endtask

  // A waiter whose replay completes touches its way with its Grant, after a hit elsewhere in the set
  task replacement_waiter(int bank, int way, int other);
    ha_request owner;
    ha_request head;
    ha_request waiter;

    if (way_unique[bank][other])
      hit_way(bank, other);
    owner = send_request(take_pair(way_line[bank][way]), way_line[bank][way], READ_UNIQUE);
    wait_done(owner, 2000);
    plru_touch(bank, way);
    settle(2000);

    env.cores.held_lines[way_line[bank][way]] = 1;
    head = send_request(take_pair(way_line[bank][way]), way_line[bank][way], READ_SHARED);
    wait_response(head, 2000);
    waiter = send_request(take_pair(way_line[bank][way]), way_line[bank][way], READ_SHARED);
    wait_response(waiter, 2000);
    check(head.response_retry && waiter.response_retry, "replacement: ReadShared on a Unique line got Comp");
    env.cores.ack_delay_min = 40;
    env.cores.ack_delay_max = 40;
    env.cores.held_lines.delete(way_line[bank][way]);
    wait_done(head, 2000);
    plru_touch(bank, way);
    hit_way(bank, other);
    check(waiter.status != REQUEST_GRANTED, "replacement: the waiter was granted before its head's GrantAck");
    wait_done(waiter, 2000);
    way_unique[bank][way] = 0;
    plru_touch(bank, way);
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;
  endtask

  task replacement_bank(int bank);
    for (int set = 0; set < 3; set++)
      replacement_set(bank, 220 + set, 24);
    replacement_held(bank, 222, 9100, 8'b0000_1111);
    replacement_held(bank, 222, 9101, 8'b1100_0000);
    replacement_held(bank, 222, 9102, 8'b0101_0010);
    replacement_held(bank, 222, 9103, 8'b0011_1100);
  endtask

  task test_replacement();
    ha_request miss;
    int victim;
    fork
      replacement_bank(0);
      replacement_bank(1);
      replacement_bank(2);
      replacement_bank(3);
    join
    settle(2000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      replacement_waiter(bank, 2 + bank, 7 - bank);
      evict_predicted(bank, 222, 9104, '0, miss, victim);
      finish_eviction(bank, miss, victim);
      replacement_waiter(bank, 5, bank);
      evict_predicted(bank, 222, 9105, '0, miss, victim);
      finish_eviction(bank, miss, victim);
    end
    settle(2000);
  endtask

  // Opens a ReadUnique round on a line that others share and returns the entry its first snoop names
  task open_round(int pair, logic [LINE_BITS-1:0] line, output ha_request request, output int entry);
    logic [95:0] flit;
    bit found;
    int start;
    start = env.snoop_flits.size();
    request = send_request(pair, line, READ_UNIQUE);
    wait_snoop(start, line_bank(line), line_set(line), line, 4000, flit, found);
    entry = int'(flit[51:47]);
    wait_response(request, 2000);
    check(found, $sformatf("tracker: %s started no snoop round", request.describe()));
    check(request.response_retry, $sformatf("tracker: %s got no Retry", request.describe()));
  endtask

  // Lines shared by pairs 0, 1 and 14, one in each set from set 100 on, whose acknowledges are held
  task share_lines(int bank, int count);
    ha_request sharers[$];
    int sharing_pairs[3] = '{0, 1, 14};
    for (int k = 0; k < count; k++) begin
      spare_lines[bank].push_back(make_line(bank, 100 + k, 7000));
      env.cores.held_lines[spare_lines[bank][k]] = 1;
    end
    foreach (sharing_pairs[i])
      for (int k = 0; k < count; k++)
        sharers.push_back(send_request(sharing_pairs[i], spare_lines[bank][k], READ_SHARED));
    foreach (sharers[i])
      wait_done(sharers[i], 4000);
  endtask

  // A new round becomes the youngest; its entry must not be one in use
  task open_next(int bank);
    ha_request head;
    int entry;
    logic [LINE_BITS-1:0] line;
    line = spare_lines[bank].pop_front();
    open_round(31, line, head, entry);
    foreach (age_entry[bank][i])
      check(age_entry[bank][i] != entry, $sformatf("tracker: a round in bank %0d took entry %0d, which is in use", bank,
                                                   entry));
    age_line[bank].push_back(line);
    age_entry[bank].push_back(entry);
    age_head[bank].push_back(head);
  endtask

  // The round at one place in age order ends, and its entry frees after the GrantAck
  task close_round(int bank, int position);
    env.cores.held_lines.delete(age_line[bank][position]);
    wait_done(age_head[bank][position], 2000);
    cycles(20);
    age_line[bank].delete(position);
    age_entry[bank].delete(position);
    age_head[bank].delete(position);
  endtask

  // Fills every entry of a bank; then entries close out of age order while requests on the full tracker must wait
  // on the oldest entry, which starts their rounds
  task tracker_age(int bank, int rounds);
    share_lines(bank, VICTIM_DEPTH + 3 * rounds + 2);
    for (int k = 0; k < VICTIM_DEPTH; k++)
      open_next(bank);

    for (int round = 0; round < rounds; round++) begin
      ha_request waiter;
      logic [LINE_BITS-1:0] line;
      logic [95:0] flit;
      bit found;
      int oldest;
      int start;

      close_round(bank, 1 + (round * 11 + bank * 5) % (VICTIM_DEPTH - 1));
      open_next(bank);

      line = spare_lines[bank].pop_front();
      env.cores.held_lines.delete(line);
      start = env.snoop_flits.size();
      waiter = send_request(30, line, READ_UNIQUE);
      wait_response(waiter, 2000);
      cycles(10);
      check(waiter.response_retry && !find_snoop(start, bank, line_set(line), line, flit),
            $sformatf("tracker: %s on a full tracker was not parked", waiter.describe()));

      oldest = age_entry[bank][0];
      env.cores.held_lines.delete(age_line[bank][0]);
      wait_done(age_head[bank][0], 2000);
      wait_snoop(start, bank, line_set(line), line, 2000, flit, found);
      check(found && int'(flit[51:47]) == oldest,
            $sformatf("tracker: %s on a full tracker had its round from entry %0d, the oldest is entry %0d",
                      waiter.describe(), flit[51:47], oldest));
      wait_done(waiter, 2000);
      check(waiter.grant_key % ENTRY_SLOTS == oldest,
            $sformatf("tracker: %s was granted by entry %0d, the oldest is entry %0d", waiter.describe(),
                      waiter.grant_key % ENTRY_SLOTS, oldest));
      cycles(20);
      age_line[bank].delete(0);
      age_entry[bank].delete(0);
      age_head[bank].delete(0);
      open_next(bank);
    end
  endtask

  // On a full tracker, two requests wait on the oldest entry. The second moves to a rival's entry when replayed,
  // while requests for the line that the oldest entry last granted keep joining that entry.
  task tracker_moves(int bank);
    ha_request oldest_waiter;
    ha_request moving;
    ha_request rival;
    ha_request stream[$];
    logic [LINE_BITS-1:0] first_line;
    logic [LINE_BITS-1:0] second_line;
    int rival_entry;
    int oldest;

    first_line = spare_lines[bank].pop_front();
    second_line = spare_lines[bank].pop_front();
    oldest = age_entry[bank][0];
    oldest_waiter = send_request(30, first_line, READ_UNIQUE);
    moving = send_request(29, second_line, READ_UNIQUE);
    wait_response(oldest_waiter, 2000);
    wait_response(moving, 2000);
    check(oldest_waiter.response_retry && moving.response_retry, "tracker: a request on a full tracker got Comp");

    for (int k = 0; k < 8; k++)
      close_round(bank, 5);
    spare_lines[bank].push_front(second_line);
    open_next(bank);
    rival = age_head[bank][age_head[bank].size() - 1];
    rival_entry = age_entry[bank][age_entry[bank].size() - 1];

    // The oldest entry grants its head, then runs a round for its first waiter
    env.cores.held_lines.delete(age_line[bank][0]);
    wait_done(age_head[bank][0], 2000);
    begin
      logic [95:0] flit;
      bit found;
      wait_snoop(0, bank, line_set(first_line), first_line, 2000, flit, found);
      check(found && int'(flit[51:47]) == oldest,
            $sformatf("tracker: the full-tracker request's round came from entry %0d, the oldest is entry %0d",
                      flit[51:47], oldest));
    end

    // Requests for the first line join while its Grant waits for the GrantAck and after the second waiter moves
    env.cores.ack_delay_min = 30;
    env.cores.ack_delay_max = 30;
    env.cores.held_lines.delete(first_line);
    wait_done(oldest_waiter, 2000);
    cycles(8);
    for (int i = 0; i < 26; i++) begin
      stream.push_back(send_request(i < 12 ? 2 + i : 3 + i, first_line, READ_SHARED));
      cycles(2);
      if (i == 12) begin
        env.cores.ack_delay_min = 0;
        env.cores.ack_delay_max = 0;
      end
    end

    foreach (age_line[bank][i])
      env.cores.held_lines.delete(age_line[bank][i]);
    foreach (stream[i])
      wait_done(stream[i], 8000);
    wait_done(moving, 8000);
    check(oldest_waiter.grant_key % ENTRY_SLOTS == oldest,
          $sformatf("tracker: the full-tracker request was granted by entry %0d, the oldest is entry %0d",
                    oldest_waiter.grant_key % ENTRY_SLOTS, oldest));
    foreach (stream[i]) begin
      check(stream[i].response_retry && stream[i].grant_key % ENTRY_SLOTS == oldest,
            $sformatf("tracker: %s was served by entry %0d while entry %0d held its line with waiters",
                      stream[i].describe(), stream[i].grant_key % ENTRY_SLOTS, oldest));
      if (i > 0)
        check(stream[i].grant_cycle > stream[i - 1].grant_cycle,
              $sformatf("tracker: %s granted before an earlier waiter", stream[i].describe()));
    end
    check(moving.grant_key % ENTRY_SLOTS == rival_entry && moving.grant_cycle > rival.grant_cycle,
          $sformatf("tracker: the waiter that moved was granted by entry %0d, the rival's entry is %0d",
                    moving.grant_key % ENTRY_SLOTS, rival_entry));
  endtask

  task test_tracker_depth();
    fork
      tracker_age(0, VICTIM_DEPTH);
      tracker_age(1, VICTIM_DEPTH);
      tracker_age(2, VICTIM_DEPTH);
      tracker_age(3, VICTIM_DEPTH);
    join
    tracker_moves(2);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      foreach (age_line[bank][i])
        env.cores.held_lines.delete(age_line[bank][i]);
    settle(8000);
  endtask

  // Hits and upgrades to one bank at a time, so that the filter writes queue up behind the lookups
  task write_backlog();
    env.traffic.sets_per_bank = 32;
    env.traffic.lines_per_set = 8;
    env.traffic.set_stride = 3;
    env.traffic.tag_base = 11000;
    env.traffic.unique_percent = 25;
    env.traffic.offer_percent = 100;
    env.traffic.core_limit = 8;
    env.traffic.total_limit = 64;
    env.traffic.upgrades = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      env.traffic.only_bank = bank;
      env.traffic_on = 1;
      cycles(1500);
    end
    env.traffic_on = 0;
    env.traffic.only_bank = -1;
    settle(8000);
  endtask

  task tracker_cases();
    env.log_snoops = 1;
    test_replacement();
    test_tracker_depth();
    write_backlog();
    check_counters("after the tracker cases");
    check_retry_list_empty();
  endtask

  task run(string test);
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "burst": test_burst();
      "review": test_review();
      "review_flow": test_review_flow();
      "core_reset": test_core_reset();
      "axi": test_axi();
      "registers": test_registers();
      "random": test_random();
      "eviction": test_eviction();
      "model": test_model();
      default: conclude($sformatf("unknown test %s", test));
    endcase
    conclude("");
  endtask
endclass
