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

  // Rounds with held acknowledges on the lowest entries of the bank, let go once the waiter's requests are done
  task occupy_entries(string name, int bank, int count, ref logic [LINE_BITS-1:0] lines[$], ref ha_request rounds[$]);
    ha_request setup[$];
    ha_request request;
    int entry;
    for (int k = 0; k < count; k++) begin
      lines.push_back(make_line(bank, 100 + k, 34000));
      setup.push_back(env.offer(61, lines[k], READ_SHARED));
    end
    wait_all(setup, 4000, name);
    hold_set(lines, 1);
    foreach (lines[k]) begin
      turn_round(name, 63, lines[k], request, entry);
      rounds.push_back(request);
    end
    $display("BENCH %s: rounds with held acknowledges on %0d entries of bank %0d", name, count, bank);
  endtask

  task moved_waiter_case(int rounds, int bank = 2, int set = 77, int tag = 32000, int occupy = 0);
    string name;
    logic [LINE_BITS-1:0] lines[$];
    logic [LINE_BITS-1:0] incoming[$];
    logic [LINE_BITS-1:0] waiter_line;
    ha_request fill[$];
    ha_request heads[$];
    ha_request seconds[$];
    ha_request every[$];
    ha_request waiter;
    ha_request occupied_rounds[$];
    logic [LINE_BITS-1:0] occupied_lines[$];
    logic [95:0] flit;
    bit found;
    int passed;
    int waited;
    int start;
    name = $sformatf("moved_waiter bank %0d set %0d", bank, set);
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
    if (occupy > 0)
      occupy_entries(name, bank, occupy, occupied_lines, occupied_rounds);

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
    hold_set(occupied_lines, 0);
    wait_all(occupied_rounds, 4000, name);
    occupied_lines.delete();
    occupied_rounds.delete();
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

  // NEW REQUESTS ON A FULL TRACKER WHILE THE TWO OLDEST ENTRIES INSTALL AND CLOSE
  // The tracker of the bank is filled with held rounds in a known age order and the rounds between the two oldest
  // and the entry chosen as third-oldest end. The second-oldest then installs while the oldest takes its GrantAck, and
  // a new request every cycle finds the tracker full. Each must join one of the three oldest entries.
  task oldest_third(int bank, int third_entry, int offset);
    string name;
    string joined;
    logic [LINE_BITS-1:0] round_lines[$];
    logic [LINE_BITS-1:0] age_lines[$];
    logic [LINE_BITS-1:0] spray_lines[$];
    logic [LINE_BITS-1:0] every_line[$];
    ha_request setup[$];
    ha_request age_heads[$];
    ha_request waiters[$];
    ha_request sprays[$];
    ha_request every[$];
    ha_request head;
    logic [95:0] flit;
    int age_entries[$];
    int allowed[$];
    int entry;
    int third;
    int start;
    int sharer;
    int requester;
    name = $sformatf("oldest_third bank %0d entry %0d offset %0d", bank, third_entry, offset);
    sharer = 33;
    requester = 35;
    env.cores.ack_delay_min = 0;
    env.cores.ack_delay_max = 0;

    // Lines for the rounds in sets 200 onwards and for the new requests in sets 150 to 165, read by core 33
    for (int k = 0; k < VICTIM_DEPTH + 16; k++)
      round_lines.push_back(make_line(bank, 200 + k % 48, 35000 + 2 * (offset + 4) + k / 48));
    for (int k = 0; k < 16; k++)
      spray_lines.push_back(make_line(bank, 150 + k, 36000 + offset + 4));
    foreach (round_lines[k])
      setup.push_back(env.offer(sharer, round_lines[k], READ_SHARED));
    foreach (spray_lines[k])
      setup.push_back(env.offer(sharer, spray_lines[k], READ_SHARED));
    wait_all(setup, 8000, name);
    hold_set(round_lines, 1);
    every_line = round_lines;

    // Rounds until the tracker is full, then the rounds between the two oldest and the chosen entry end and
    // new rounds refill it
    while (age_entries.size() < VICTIM_DEPTH) begin
      turn_round(name, requester, round_lines.pop_front(), head, entry);
      age_lines.push_back(head.line);
      age_heads.push_back(head);
      age_entries.push_back(entry);
    end
    third = -1;
    foreach (age_entries[k])
      if (age_entries[k] == third_entry)
        third = k;
    if (third < 2) begin
      conclude($sformatf("%s: entry %0d came in place %0d of the tracker's age order", name, third_entry, third));
      return;
    end
    for (int k = 2; k < third; k++)
      env.cores.held_lines.delete(age_lines[k]);
    for (int k = 2; k < third; k++)
      wait_done(age_heads[k], 2000);
    cycles(20);
    for (int k = third - 1; k >= 2; k--) begin
      every.push_back(age_heads[k]);
      age_lines.delete(k);
      age_heads.delete(k);
      age_entries.delete(k);
    end
    while (age_entries.size() < VICTIM_DEPTH) begin
      turn_round(name, requester, round_lines.pop_front(), head, entry);
      age_lines.push_back(head.line);
      age_heads.push_back(head);
      age_entries.push_back(entry);
    end
    allowed = {age_entries[0], age_entries[1], age_entries[2]};

    // Each of the two oldest has a waiter behind its head, so neither closes its list
    waiters.push_back(env.offer(37, age_lines[0], READ_SHARED));
    waiters.push_back(env.offer(37, age_lines[1], READ_SHARED));
    wait_responses(waiters, 2000);
    cycles(10);

    // The oldest grants its head, whose GrantAck waits
    env.cores.hold_grant_acks = 1;
    env.cores.held_lines.delete(age_lines[0]);
    wait_done(age_heads[0], 2000);
    cycles(10);

    // A new request every cycle, the second-oldest's acknowledges from the sixth on and the head's GrantAck
    // offset from them
    start = env.snoop_flits.size();
    for (int k = 0; k < spray_lines.size(); k++) begin
      if (k == 6)
        env.cores.held_lines.delete(age_lines[1]);
      if (k == 6 + offset)
        env.cores.hold_grant_acks = 0;
      sprays.push_back(env.offer(40 + k, spray_lines[k], READ_UNIQUE));
      cycles(1);
    end
    wait_responses(sprays, 2000);
    cycles(20);

    hold_set(every_line, 0);
    every = {every, age_heads, waiters, sprays};
    wait_all(every, 8000, name);
    // The tracker stays full while the requests come in, since the two oldest keep their waiters
    joined = "";
    foreach (sprays[k])
      joined = {joined, $sformatf(" %0d", sprays[k].grant_key % ENTRY_SLOTS)};
    $display("BENCH %s: the three oldest are entries %0d, %0d and %0d, the new requests were granted by entries%s",
             name, allowed[0], allowed[1], allowed[2], joined);
    foreach (sprays[k])
      check(sprays[k].response_retry && sprays[k].grant_key % ENTRY_SLOTS inside {allowed},
            $sformatf("%s: core %0d on the full tracker got %s and was granted by entry %0d, the three oldest are %0d, %0d and %0d",
                      name, sprays[k].core, response_name(sprays[k]), sprays[k].grant_key % ENTRY_SLOTS, allowed[0],
                      allowed[1], allowed[2]));
    cycles(20);
  endtask

  task oldest_third_case();
    // The GrantAck within a cycle of the acknowledges puts the oldest's follow pick in the second-oldest's install
    for (int offset = -1; offset <= 1; offset++)
      oldest_third(0, 9, offset);
    settle(4000);
    check_retry_list_empty();
  endtask

  // TAG WORDS WRITTEN TWICE WHILE A LOOKUP ISSUES EVERY CYCLE
  // Misses fill five sets of one bank way by way, a set each cycle, so that the two ways of a tag word are written
  // four cycles apart while the queue holds the words of the other sets. A cycle without a request every few lets one
  // word drain, which moves the free slot of the queue. ReadUnique from other cores then shows each line in the filter.
  task tag_merge(int bank, int gap);
    string name;
    ha_request fills[$];
    ha_request checks[$];
    int count;
    name = $sformatf("tag_merge bank %0d gap %0d", bank, gap);
    count = 0;
    for (int way = 0; way < WAYS; way++)
      for (int index = 0; index < 5; index++) begin
        fills.push_back(env.offer(2 * index + 20 * (way % 2), make_line(bank, 192 + 5 * gap + index, 37000 + way),
                                  READ_SHARED));
        count++;
        cycles(1);
        if (count % gap == 0)
          cycles(1);
      end
    wait_all(fills, 4000, name);
    foreach (fills[k])
      check(!fills[k].response_retry, $sformatf("%s: %s got Retry on a set with an Invalid way", name,
                                                fills[k].describe()));
    foreach (fills[k])
      checks.push_back(env.offer(fills[k].core + 1, fills[k].line, READ_UNIQUE));
    wait_all(checks, 8000, name);
    foreach (checks[k])
      check(checks[k].response_retry, $sformatf("%s: %s got Comp while core %0d holds the line", name,
                                                checks[k].describe(), fills[k].core));
    settle(4000);
  endtask

  task tag_merge_case();
    for (int gap = 3; gap <= 9; gap++)
      tag_merge(2, gap);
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

  // REPLAY AFTER A GRANTACK
  // First snoop of a tracker entry at the output pins in or after a cycle, or -1. An eviction round snoops the
  // victim's line, so the entry, not the line, tells the waiter's round.
  function longint snoop_after(int grant_key, longint from);
    for (int i = 0; i < env.snoop_flits.size(); i++)
      if (int'(env.snoop_flits[i][46:45]) * ENTRY_SLOTS + int'(env.snoop_flits[i][51:47]) == grant_key
          && env.snoop_cycles[i] >= from)
        return env.snoop_cycles[i];
    return -1;
  endfunction

  task replay_case(string name, ha_request head, ha_request waiter, bit waiter_snoops, inout longint worst);
    longint replay;
    longint first_snoop;
    wait_done(head, 2000);
    wait_done(waiter, 4000);
    settle(2000);
    check(head.response_retry && waiter.response_retry,
          $sformatf("%s: head Retry %0d, waiter Retry %0d", name, head.response_retry, waiter.response_retry));
    check(waiter.status == REQUEST_GRANTED, $sformatf("%s: the waiter got no Grant", name));
    check(head.grant_ack_cycle >= 0, $sformatf("%s: the head sent no GrantAck", name));
    first_snoop = snoop_after(head.grant_key, head.grant_ack_cycle);
    if (waiter_snoops) begin
      check(first_snoop >= 0 && first_snoop < waiter.grant_cycle,
            $sformatf("%s: no snoop for the waiter's round", name));
      replay = first_snoop - head.grant_ack_cycle;
    end else begin
      check(first_snoop < 0 || first_snoop > waiter.grant_cycle, $sformatf("%s: the waiter's replay snooped", name));
      replay = waiter.grant_cycle - head.grant_ack_cycle;
    end
    $display("MEASURE %s: GrantAck in cycle %0d, head Grant %0d, waiter %s in cycle %0d, %0d cycles", name,
             head.grant_ack_cycle, head.grant_cycle, waiter_snoops ? "first snoop" : "Grant",
             waiter_snoops ? first_snoop : waiter.grant_cycle, replay);
    if (replay > worst)
      worst = replay;
  endtask

  task test_grant_ack_replay();
    longint worst;
    ha_request head;
    ha_request waiter;
    ha_request request;
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] other;

    env.log_snoops = 1;
    worst = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      // Waiter for the same line completes on its replay: Grant
      line = make_line(bank, 20 + bank, 900);
      request = send_request(5, line, READ_UNIQUE);
      wait_done(request, 2000);
      settle(2000);
      head = send_request(6, line, READ_SHARED);
      waiter = send_request(7, line, READ_SHARED);
      replay_case($sformatf("bank %0d, same line, Grant", bank), head, waiter, 0, worst);

      // Waiter for the same line needs snoops on its replay: first snoop
      line = make_line(bank, 30 + bank, 901);
      request = send_request(5, line, READ_UNIQUE);
      wait_done(request, 2000);
      settle(2000);
      head = send_request(6, line, READ_SHARED);
      waiter = send_request(7, line, READ_UNIQUE);
      replay_case($sformatf("bank %0d, same line, snoop", bank), head, waiter, 1, worst);

      // Waiter for another line of a full set, behind an eviction: a new eviction round, first snoop
      fill_set(bank, 40 + bank, 1200, 32'h0000_0100);
      settle(2000);
      line = make_line(bank, 40 + bank, 1300);
      other = make_line(bank, 40 + bank, 1301);
      head = send_request(9, line, READ_UNIQUE);
      waiter = send_request(10, other, READ_SHARED);
      replay_case($sformatf("bank %0d, eviction, snoop", bank), head, waiter, 1, worst);

      // Two waiters: the second replays after the GrantAck of the first waiter's Grant, which came from a replay
      begin
        ha_request second;
        line = make_line(bank, 50 + bank, 902);
        request = send_request(5, line, READ_UNIQUE);
        wait_done(request, 2000);
        settle(2000);
        head = send_request(6, line, READ_SHARED);
        waiter = send_request(7, line, READ_SHARED);
        second = send_request(8, line, READ_SHARED);
        wait_done(second, 4000);
        replay_case($sformatf("bank %0d, first waiter, Grant", bank), head, waiter, 0, worst);
        replay_case($sformatf("bank %0d, second waiter, Grant", bank), waiter, second, 0, worst);
      end
    end
    $display("FIGURE grant_ack_to_replay_cycles %0d", worst);
    check(worst <= 17, $sformatf("a waiter's replay took %0d cycles after the GrantAck, the specification gives 17", worst));
  endtask

  // ONE BANK'S LOOKUP RATE FOR LOOKUPS THAT WRITE
  // Offers every request at once, so that the request channel never runs dry, and counts over a window from the
  // 200th request on the requests taken at the input pins, the Comps at the output pins and bank 0's work.
  task stream(string name, int cores[$], logic [LINE_BITS-1:0] lines[$], int window, output real rate);
    ha_request requests[$];
    longint start;
    longint taken;
    longint comps;
    foreach (lines[i])
      requests.push_back(env.offer(cores[i], lines[i], READ_SHARED));
    while (env.waiting_send.size() > requests.size() - 200)
      cycles(1);
    start = env.cycle;
    cycles(window);
    foreach (requests[i])
      wait_done(requests[i], 20000);
    settle(4000);
    taken = 0;
    comps = 0;
    foreach (requests[i]) begin
      check(!requests[i].response_retry, $sformatf("%s: %s got Retry", name, requests[i].describe()));
      if (requests[i].sent_cycle >= start && requests[i].sent_cycle < start + window)
        taken++;
      if (requests[i].response_cycle >= start + 7 && requests[i].response_cycle < start + window + 7)
        comps++;
    end
    check(requests[requests.size() - 1].sent_cycle >= start + window, $sformatf("%s: the stream ran dry", name));
    $display("MEASURE %s: %0d requests, in %0d cycles from cycle %0d %0d taken, %0d Comps; per 1,000 cycles %0.1f taken",
             name, requests.size(), window, start, taken, comps, 1000.0 * taken / window);
    rate = 1000.0 * taken / window;
  endtask

  task touch(int cores[$], logic [LINE_BITS-1:0] lines[$]);
    ha_request requests[$];
    foreach (lines[i])
      requests.push_back(env.offer(cores[i], lines[i], READ_SHARED));
    foreach (requests[i])
      wait_done(requests[i], 20000);
    settle(4000);
  endtask

  // The streams' sizes are variables, so that the simulator keeps these loops as loops
  int rate_sets = 64;
  int rate_pairs = 32;
  int rate_ways = WAYS;
  int rate_passes = 2;

  task fill_bank_sets(int sets, int tag);
    ha_request requests[$];
    for (int way = 0; way < rate_ways; way++)
      for (int set = 0; set < sets; set++)
        requests.push_back(env.offer(0, make_line(0, set, tag + way), READ_SHARED));
    foreach (requests[i])
      wait_done(requests[i], 20000);
    settle(4000);
  endtask

  task test_bank_write_rate();
    int cores[$];
    logic [LINE_BITS-1:0] lines[$];
    real spread;
    real unwritten;
    real one_macro;
    real tag_words;
    real mixed;

    cycle_limit = 200000;

    // Sets 0 to 63 of bank 0 full, ways 0 to 7 holding tags 1000 to 1007, each Shared by core 0 alone
    fill_bank_sets(rate_sets, 1000);

    // Spread: set s hits way 2 * (s % 4), so the hits read the four sharer macros in turn. A first pass by core 2
    // touches each way once, so the later passes leave the replacement bits as they are and write no tag word.
    for (int set = 0; set < rate_sets; set++) begin
      cores.push_back(2);
      lines.push_back(make_line(0, set, 1000 + 2 * (set % 4)));
    end
    touch(cores, lines);
    cores.delete();
    lines.delete();
    for (int pair = 2; pair < rate_pairs; pair++)
      for (int set = 0; set < rate_sets; set++) begin
        cores.push_back(2 * pair);
        lines.push_back(make_line(0, set, 1000 + 2 * (set % 4)));
      end
    stream("spread over four sharer macros, each writes one sharer word", cores, lines, 1500, spread);
    check(spread >= 990.0, $sformatf("spread sharer writes: %0.1f lookups in 1,000 cycles, at least 990 expected", spread));
    cores.delete();
    lines.delete();

    // The same lines again from the other core of each pair: the vector already has the pair, so nothing is written
    for (int pair = 2; pair < rate_pairs; pair++)
      for (int set = 0; set < rate_sets; set++) begin
        cores.push_back(2 * pair + 1);
        lines.push_back(make_line(0, set, 1000 + 2 * (set % 4)));
      end
    stream("spread, no write", cores, lines, 1500, unwritten);
    check(unwritten >= 990.0, $sformatf("hits that write nothing: %0.1f lookups in 1,000 cycles, at least 990 expected", unwritten));
    cores.delete();
    lines.delete();

    // One macro: every hit on way 1 (sharer word 0), touched first by core 2
    for (int set = 0; set < rate_sets; set++) begin
      cores.push_back(2);
      lines.push_back(make_line(0, set, 1001));
    end
    touch(cores, lines);
    cores.delete();
    lines.delete();
    for (int pair = 2; pair < rate_pairs; pair++)
      for (int set = 0; set < rate_sets; set++) begin
        cores.push_back(2 * pair);
        lines.push_back(make_line(0, set, 1001));
      end
    stream("one sharer macro, each writes one sharer word", cores, lines, 3000, one_macro);
    check(one_macro >= 516.0, $sformatf("sharer writes to one macro: %0.1f lookups in 1,000 cycles, the plan gives 516", one_macro));
    cores.delete();
    lines.delete();

    // Replacement bits change on every hit: each set alternates between ways 3 and 5, in tag words 1 and 2, and
    // every hit adds a pair, so each lookup writes a tag word and a sharer word
    begin
      int ordered_cores[$];
      logic [LINE_BITS-1:0] ordered_lines[$];
      // Sets rotate between consecutive requests; one pass takes every set's way 3, the next every set's way 5
      for (int pair = 2; pair < rate_pairs; pair++)
        for (int pass = 0; pass < rate_passes; pass++)
          for (int set = 0; set < rate_sets; set++) begin
            ordered_cores.push_back(2 * pair);
            ordered_lines.push_back(make_line(0, set, 1003 + 2 * pass));
          end
      stream("alternating ways, each writes a tag word and a sharer word", ordered_cores, ordered_lines, 6000, tag_words);
      check(tag_words >= 508.0, $sformatf("tag and sharer writes: %0.1f lookups in 1,000 cycles, the plan gives 508", tag_words));
    end

    // Mixed: sets 64 to 127 full with tags 2000 to 2007 held by core 0, then each pair hits every line once, the
    // sets in turn and the ways of each set in a random order, as random traffic to one bank would
    begin
      ha_request requests[$];
      int mixed_cores[$];
      logic [LINE_BITS-1:0] mixed_lines[$];
      for (int way = 0; way < rate_ways; way++)
        for (int set = rate_sets; set < 2 * rate_sets; set++)
          requests.push_back(env.offer(0, make_line(0, set, 2000 + way), READ_SHARED));
      foreach (requests[i])
        wait_done(requests[i], 20000);
      settle(4000);
      for (int pair = 1; pair < rate_pairs; pair++) begin
        int order[64][WAYS];
        for (int set = 0; set < rate_sets; set++) begin
          for (int way = 0; way < rate_ways; way++)
            order[set][way] = way;
          for (int way = rate_ways - 1; way > 0; way--) begin
            int other;
            int kept;
            other = $urandom_range(way);
            kept = order[set][way];
            order[set][way] = order[set][other];
            order[set][other] = kept;
          end
        end
        for (int pass = 0; pass < rate_ways; pass++)
          for (int set = 0; set < rate_sets; set++) begin
            mixed_cores.push_back(2 * pair + 1);
            mixed_lines.push_back(make_line(0, rate_sets + set, 2000 + order[set][pass]));
          end
      end
      stream("random ways, each adds a pair", mixed_cores, mixed_lines, 10000, mixed);
      check(mixed >= 508.0, $sformatf("random ways: %0.1f lookups in 1,000 cycles, the plan gives 508", mixed));
    end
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
      "moved_waiter_high": begin
        start_run(40000);
        // Fifteen held rounds on bank 0, so that the waiter moves to entry 16
        moved_waiter_case(3, 0, 90, 32500, 15);
      end
      "oldest_third": begin
        start_run(40000);
        oldest_third_case();
      end
      "tag_merge": begin
        start_run(40000);
        tag_merge_case();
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
        cycle_limit = env.cycle + 20000;
        tag_merge_case();
      end
      "latency": begin
        test_latency();
        cycle_limit = env.cycle + 40000;
        eviction_after_install_case();
        moved_waiter_case(10);
        // Fifteen held rounds on bank 0, so that the waiter moves to entry 16
        moved_waiter_case(3, 0, 90, 32500, 15);
        oldest_third_case();
      end
      "model": begin
        test_model();
        cycle_limit = env.cycle + 60000;
        test_grant_ack_replay();
      end
      "random": begin
        test_random();
        cycle_limit = env.cycle + 100000;
        moved_waiter_random_case();
      end
      "grant_ack_replay": begin
        start_run(60000);
        test_grant_ack_replay();
      end
      "bank_write_rate": begin
        start_run(200000);
        test_bank_write_rate();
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
