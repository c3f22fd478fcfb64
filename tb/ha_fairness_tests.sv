// Runs on the fairness of the victim tracker: install order, evictions after an install and waiters that move.
class ha_fairness_tests extends ha_directed_tests;

  function new(virtual ha_bench_if bus, ha_env env, real period_ns);
    super.new(bus, env, period_ns);
  endfunction

  task wait_until(longint cycle);
    while (env.cycle < cycle)
      cycles(1);
  endtask

  // INSTALLS OF EVERY ENTRY UNDER LOAD ON ONE BANK
  task install_rotation_case();
    string name;
    longint worst;
    int worst_key;
    int bank;
    name = "install_rotation";
    bank = 1;
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 3;
    env.traffic.only_bank = bank;
    env.traffic.sets_per_bank = 32;
    env.traffic.lines_per_set = 9;
    env.traffic.set_stride = 8;
    env.traffic.tag_base = 30000;
    env.traffic.unique_percent = 70;
    env.traffic.offer_percent = 100;
    env.traffic.core_limit = 63;
    env.traffic.total_limit = 64 * 63;
    env.traffic.upgrades = 1;
    env.scoreboard.measuring = 1;

    env.traffic_on = 1;
    cycles(20000);
    env.traffic_on = 0;
    settle(40000);
    env.scoreboard.measuring = 0;

    // Longest last acknowledge to Grant of each entry
    worst = -1;
    worst_key = -1;
    for (int entry = 0; entry < VICTIM_DEPTH; entry++) begin
      int key;
      key = bank * ENTRY_SLOTS + entry;
      if (!env.scoreboard.entry_rounds.exists(key)) begin
        $display("BENCH %s: entry %0d of bank %0d ended no round", name, entry, bank);
        continue;
      end
      $display("BENCH %s: entry %0d of bank %0d, %0d rounds, longest wait %0d cycles", name, entry, bank,
               env.scoreboard.entry_rounds[key], env.scoreboard.entry_worst_grant[key]);
      if (env.scoreboard.entry_worst_grant[key] > worst) begin
        worst = env.scoreboard.entry_worst_grant[key];
        worst_key = key;
      end
    end
    $display("FIGURE install_wait_cycles %0d", worst);
    check(worst >= 0, $sformatf("%s: no round ended in a Grant", name));
    check(worst <= 1000,
          $sformatf("%s: entry %0d of bank %0d sent its Grant %0d cycles after its last acknowledge, the bound is 1000",
                    name, worst_key % ENTRY_SLOTS, bank, worst));
    env.traffic.only_bank = -1;
    check_retry_list_empty();
  endtask

  // A MISS AFTER AN INSTALL WHOSE GRANTACK IS HELD
  task eviction_after_install(int index);
    string name;
    ha_request fill[$];
    ha_request head;
    ha_request late;
    logic [95:0] flit;
    longint snoop_cycle;
    bit found;
    int bank;
    int set;
    int tag;
    int start;
    int head_entry;
    name = $sformatf("eviction_after_install %0d", index);
    bank = index % NUM_BANKS;
    set = 40 + 5 * index;
    tag = 31000 + 16 * index;

    // Cores 10 to 17 fill the set
    for (int way = 0; way < WAYS; way++)
      fill.push_back(env.offer(10 + way, make_line(bank, set, tag + way), READ_SHARED));
    wait_all(fill, 4000, name);
    foreach (fill[i])
      check(!fill[i].response_retry, $sformatf("%s: %s got Retry on a set with an Invalid way", name,
                                               fill[i].describe()));
    settle(2000);

    // Core 2 misses; its acknowledges return at once and it holds its GrantAck
    env.cores.hold_grant_acks = 1;
    start = env.snoop_flits.size();
    head = env.offer(2, make_line(bank, set, tag + 8), READ_SHARED);
    wait_done(head, 2000);
    check(head.response_retry && find_snoop(start, bank, set, '0, flit),
          $sformatf("%s: the miss of core 2 on the full set started no eviction", name));
    head_entry = head.grant_key % ENTRY_SLOTS;

    // Core 40 misses 20 cycles after the Grant
    wait_until(head.grant_cycle + 20);
    start = env.snoop_flits.size();
    late = env.offer(40, make_line(bank, set, tag + 9), READ_SHARED);
    wait_response(late, 2000);
    wait_until(late.sent_cycle + 12);
    found = 0;
    snoop_cycle = -1;
    for (int i = start; i < env.snoop_flits.size() && !found; i++) begin
      logic [LINE_BITS-1:0] line;
      line = env.snoop_flits[i][44:7];
      if (line_bank(line) == bank && line_set(line) == set && env.snoop_flits[i][1:0] == SNP_INVALIDATE
          && line != head.line && int'(env.snoop_flits[i][51:47]) != head_entry) begin
        found = 1;
        flit = env.snoop_flits[i];
        snoop_cycle = env.snoop_cycles[i];
      end
    end
    $display("BENCH %s: bank %0d set %0d, core 40 got %s after %0d cycles, %s", name, bank, set,
             response_name(late), late.response_cycle - late.sent_cycle,
             found ? $sformatf("SnpInv from entry %0d after %0d cycles", flit[51:47], snoop_cycle - late.sent_cycle)
                   : "no SnpInv of a new eviction");
    check(late.response_retry && late.response_cycle - late.sent_cycle <= 7,
          $sformatf("%s: core 40 got %s after %0d cycles, expected Retry by cycle 7", name, response_name(late),
                    late.response_cycle - late.sent_cycle));
    check(found && snoop_cycle - late.sent_cycle <= 7,
          $sformatf("%s: no SnpInv of a new eviction by cycle 7 while core 2 holds the GrantAck of entry %0d (%s)",
                    name, head_entry, found ? $sformatf("first after %0d cycles", snoop_cycle - late.sent_cycle)
                                            : "none in 12 cycles"));

    env.cores.hold_grant_acks = 0;
    wait_done(late, 4000);
    settle(2000);
  endtask

  task eviction_after_install_case();
    for (int index = 0; index < 8; index++)
      eviction_after_install(index);
  endtask

  // A WAITER REPLAYED WHILE NEWER MISSES OF ITS SET EVICT
  task hold_set(logic [LINE_BITS-1:0] lines[$], bit hold);
    foreach (lines[i])
      if (hold)
        env.cores.held_lines[lines[i]] = 1;
      else
        env.cores.held_lines.delete(lines[i]);
  endtask

  task wait_granted(ha_request request, int limit);
    int waited;
    waited = 0;
    while (request.status != REQUEST_GRANTED && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  task moved_waiter_case(int rounds);
    string name;
    logic [LINE_BITS-1:0] lines[$];
    logic [LINE_BITS-1:0] incoming[$];
    logic [LINE_BITS-1:0] waiter_line;
    ha_request fill[$];
    ha_request heads[$];
    ha_request seconds[$];
    ha_request every[$];
    ha_request waiter;
    logic [95:0] flit;
    bit found;
    int passed;
    int waited;
    int start;
    int bank;
    int set;
    int tag;
    name = "moved_waiter";
    bank = 2;
    set = 77;
    tag = 32000;
    env.cores.ack_delay_min = 1;
    env.cores.ack_delay_max = 2;
    for (int way = 0; way < WAYS; way++)
      lines.push_back(make_line(bank, set, tag + way));
    for (int round = 0; round <= rounds; round++)
      incoming.push_back(make_line(bank, set, tag + 16 + round));
    waiter_line = make_line(bank, set, tag + 15);
    foreach (incoming[i])
      lines.push_back(incoming[i]);
    lines.push_back(waiter_line);

    // Cores 0, 2, ..., 14 fill the set
    for (int way = 0; way < WAYS; way++)
      fill.push_back(env.offer(2 * way, lines[way], READ_SHARED));
    wait_all(fill, 4000, name);
    settle(2000);

    // With every acknowledge held, core 16 evicts for N0, core 18 joins it and core 62 misses on A
    hold_set(lines, 1);
    start = env.snoop_flits.size();
    heads.push_back(env.offer(16, incoming[0], READ_SHARED));
    wait_response(heads[0], 2000);
    wait_snoop(start, bank, set, '0, 200, flit, found);
    check(found, $sformatf("%s: the miss of core 16 on the full set sent no snoop", name));
    seconds.push_back(env.offer(18, incoming[0], READ_SHARED));
    wait_response(seconds[0], 2000);
    waiter = env.offer(62, waiter_line, READ_SHARED);
    wait_response(waiter, 2000);
    check(waiter.response_retry, $sformatf("%s: core 62 got Comp on a full set", name));
    every = {heads[0], seconds[0], waiter};

    for (int round = 0; round < rounds; round++) begin
      // The acknowledges return, the head's GrantAck replays the second request and its GrantAck is held
      hold_set(lines, 0);
      waited = 0;
      while (heads[round].grant_ack_cycle < 0 && waited < 4000) begin
        cycles(1);
        waited++;
      end
      env.cores.hold_grant_acks = 1;
      wait_granted(seconds[round], 2000);

      // Acknowledges held again, two newer misses for the next line. Once the set has a queue they join it without a
      // snoop, so the wait for one is bounded.
      hold_set(lines, 1);
      start = env.snoop_flits.size();
      heads.push_back(env.offer(20 + 4 * round, incoming[round + 1], READ_SHARED));
      wait_response(heads[round + 1], 2000);
      wait_snoop(start, bank, set, '0, 40, flit, found);
      seconds.push_back(env.offer(22 + 4 * round, incoming[round + 1], READ_SHARED));
      wait_response(seconds[round + 1], 2000);
      every.push_back(heads[round + 1]);
      every.push_back(seconds[round + 1]);
      $display("BENCH %s: round %0d, cores %0d and %0d got %s and %s, %s; core 62 %s", name, round,
               heads[round + 1].core, seconds[round + 1].core, response_name(heads[round + 1]),
               response_name(seconds[round + 1]), found ? $sformatf("eviction from entry %0d", flit[51:47])
                                                          : "no snoop in the set",
               waiter.status == REQUEST_GRANTED ? $sformatf("granted in cycle %0d", waiter.grant_cycle) : "waits");

      // The held GrantAck replays the waiter
      env.cores.hold_grant_acks = 0;
      cycles(30);
    end

    hold_set(lines, 0);
    wait_all(every, 20000, name);
    $display("BENCH %s: core 62 got Retry in cycle %0d and Grant in cycle %0d from entry %0d", name,
             waiter.response_cycle, waiter.grant_cycle, waiter.grant_key % ENTRY_SLOTS);
    passed = 0;
    foreach (every[i])
      if (every[i].sent_cycle > waiter.sent_cycle && every[i].status == REQUEST_GRANTED
          && every[i].grant_cycle < waiter.grant_cycle)
        passed++;
    check(passed <= 2,
          $sformatf("%s: %0d requests of set %0d that arrived after core 62's were granted before it, at most 2 may be",
                    name, passed, set));
    settle(4000);
    check_retry_list_empty();
  endtask

  // Random traffic on six sets of each bank, more lines than ways
  task moved_waiter_random_case();
    string name;
    name = "moved_waiter_random";
    env.cores.ack_delay_min = 1;
    env.cores.ack_delay_max = 2;
    env.traffic.sets_per_bank = 6;
    env.traffic.lines_per_set = 12;
    env.traffic.set_stride = 41;
    env.traffic.tag_base = 33000;
    env.traffic.unique_percent = 30;
    env.traffic.offer_percent = 100;
    env.traffic.core_limit = 8;
    env.traffic.upgrades = 1;

    // At most 64 requests in flight, so that a set's queue stays short and the bound finds waiters that are passed
    // over rather than the backlog of a saturated set
    env.traffic.total_limit = 64;
    env.scoreboard.measuring = 1;
    env.traffic_on = 1;
    cycles(40000);
    env.traffic_on = 0;
    settle(40000);
    env.scoreboard.measuring = 0;
    $display("BENCH %s: %0d requests, %0d retried, longest Retry to Grant %0d cycles for %s", name,
             env.scoreboard.requests_sent, env.scoreboard.retries, env.scoreboard.worst_retry_wait,
             env.scoreboard.worst_retry_request);
    $display("FIGURE retry_wait_cycles %0d", env.scoreboard.worst_retry_wait);
    check(env.scoreboard.worst_retry_wait <= 5000,
          $sformatf("%s: %s waited %0d cycles from its Retry to its Grant, the bound is 5000", name,
                    env.scoreboard.worst_retry_request, env.scoreboard.worst_retry_wait));
    check_retry_list_empty();
  endtask

  // RUNS
  task run(string test);
    case (test)
      "install_rotation": begin
        start_run(80000);
        install_rotation_case();
      end
      "eviction_after_install": begin
        start_run(40000);
        eviction_after_install_case();
      end
      "moved_waiter": begin
        start_run(40000);
        moved_waiter_case(10);
      end
      "moved_waiter_random": begin
        start_run(100000);
        moved_waiter_random_case();
      end
      // Sign-off's list of runs is full, so its runs also take these cases
      "burst": begin
        test_burst();
        cycle_limit = env.cycle + 80000;
        install_rotation_case();
      end
      "latency": begin
        test_latency();
        cycle_limit = env.cycle + 40000;
        eviction_after_install_case();
        moved_waiter_case(10);
      end
      "random": begin
        test_random();
        cycle_limit = env.cycle + 100000;
        moved_waiter_random_case();
      end
      default: begin
        super.run(test);
        return;
      end
    endcase
    check_counters({"after ", test});
    conclude("");
  endtask
endclass
