// Directed runs for the own-pair snoops, the completion count rule, the resets of one domain and acknowledges past
// the tracker.
class ha_directed_tests extends ha_tests;

  function new(virtual ha_bench_if bus, ha_env env, real period_ns);
    super.new(bus, env, period_ns);
  endfunction

  // SNOOP LOG
  function void line_snoops(int start, logic [LINE_BITS-1:0] line, ref logic [95:0] found[$]);
    found.delete();
    for (int i = start; i < env.snoop_flits.size(); i++)
      if (env.snoop_flits[i][44:7] == line)
        found.push_back(env.snoop_flits[i]);
  endfunction

  function string response_name(ha_request request);
    if (request.response_retry)
      return "Retry";
    return "Comp";
  endfunction

  function string snoop_text(logic [95:0] flit);
    return $sformatf("%s to pair %0d from entry %0d, exempt bit %0d, exempt core %0d",
                     snoop_name(flit[1:0] == SNP_INVALIDATE), flit[6:2], flit[51:47],
                     flit[SNOOP_EXEMPT_BIT], flit[59:54]);
  endfunction

  // The round of a request whose line only its own pair holds: one snoop, to that pair, with the requester exempt
  task expect_own_snoop(string name, int start, ha_request request, bit invalidate);
    logic [95:0] found[$];
    line_snoops(start, request.line, found);
    check(found.size() == 1, $sformatf("%s: %0d snoops for line %h, expected one %s to pair %0d", name, found.size(),
                                       request.line, snoop_name(invalidate), request.pair));
    if (found.size() == 0)
      return;
    check(int'(found[0][6:2]) == request.pair && found[0][1:0] == (invalidate ? SNP_INVALIDATE : SNP_SHARED),
          $sformatf("%s: %s, expected %s to pair %0d", name, snoop_text(found[0]), snoop_name(invalidate),
                    request.pair));
    check(found[0][SNOOP_EXEMPT_BIT] == 1'b1 && int'(found[0][59:54]) == request.core,
          $sformatf("%s: %s, expected core %0d exempt", name, snoop_text(found[0]), request.core));
  endtask

  // Completions and snoops already at the pins reach the cores first
  task expect_states(string name, logic [LINE_BITS-1:0] line, int core, int state, int other, int other_state);
    int waited;
    waited = 0;
    while ((!env.completion_port.idle() || !env.snoop_port.idle()) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    check(env.cores.state(core, line) == state && env.cores.state(other, line) == other_state,
          $sformatf("%s: cores %0d and %0d hold line %h in states %0d and %0d, expected %0d and %0d", name, core,
                    other, line, env.cores.state(core, line), env.cores.state(other, line), state, other_state));
  endtask

  task wait_all(ha_request requests[$], int limit, string name);
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < limit) begin
      busy = 0;
      foreach (requests[i])
        if (requests[i].status != REQUEST_COMPLETED && requests[i].status != REQUEST_GRANTED)
          busy = 1;
      if (busy) begin
        cycles(1);
        waited++;
      end
    end
    foreach (requests[i])
      if (requests[i].status != REQUEST_COMPLETED && requests[i].status != REQUEST_GRANTED) begin
        conclude($sformatf("%s: %s not finished after %0d cycles", name, requests[i].describe(), limit));
        return;
      end
  endtask

  task wait_responses(ha_request requests[$], int limit);
    foreach (requests[i])
      wait_response(requests[i], limit);
  endtask

  // OWN-PAIR SNOOPS WITH AN EXEMPT CORE
  task own_pair_case();
    string name;
    ha_request first;
    ha_request second;
    int start;
    int held_before;
    logic [LINE_BITS-1:0] line;
    name = "review2_own_pair";

    // Core 1 shares the line, then core 0 asks for it Unique
    line = make_line(1, 40, 20000);
    expect_response(env.offer(1, line, READ_SHARED), 0, name);
    start = env.snoop_flits.size();
    second = env.offer(0, line, READ_UNIQUE);
    wait_done(second, 4000);
    check(second.response_retry, $sformatf("%s: ReadUnique of core 0 on a line that core 1 shares got Comp", name));
    expect_own_snoop(name, start, second, 1);
    expect_states(name, line, 0, CACHE_UNIQUE, 1, CACHE_INVALID);
    settle(2000);

    // Core 1 asks for it Unique from core 0
    start = env.snoop_flits.size();
    first = env.offer(1, line, READ_UNIQUE);
    wait_done(first, 4000);
    check(first.response_retry, $sformatf("%s: ReadUnique of core 1 on a line that core 0 holds got Comp", name));
    expect_own_snoop(name, start, first, 1);
    expect_states(name, line, 1, CACHE_UNIQUE, 0, CACHE_INVALID);
    settle(2000);

    // Core 0 reads it while core 1 holds it Unique
    start = env.snoop_flits.size();
    second = env.offer(0, line, READ_SHARED);
    wait_done(second, 4000);
    check(second.response_retry,
          $sformatf("%s: ReadShared of core 0 on a line that core 1 holds Unique got Comp", name));
    expect_own_snoop(name, start, second, 0);
    expect_states(name, line, 0, CACHE_SHARED, 1, CACHE_SHARED);
    settle(2000);

    // Both cores share a line and core 0 upgrades
    line = make_line(1, 41, 20001);
    expect_response(env.offer(0, line, READ_SHARED), 0, name);
    expect_response(env.offer(1, line, READ_SHARED), 0, name);
    start = env.snoop_flits.size();
    second = env.offer(0, line, READ_UNIQUE);
    wait_done(second, 4000);
    check(second.response_retry, $sformatf("%s: an upgrade inside pair 0 got Comp", name));
    expect_own_snoop(name, start, second, 1);
    expect_states(name, line, 0, CACHE_UNIQUE, 1, CACHE_INVALID);
    settle(2000);

    // The own-pair snoop passes the Comp of the other core, which must apply it only after that Comp
    line = make_line(1, 42, 20002);
    held_before = env.cores.held_count;
    env.completion_port.delay_min = 40;
    env.completion_port.delay_max = 40;
    wait_credits(2);
    first = env.offer(1, line, READ_SHARED);
    second = env.offer(0, line, READ_UNIQUE);
    wait_done(first, 4000);
    wait_done(second, 4000);
    check(!first.response_retry && second.response_retry,
          $sformatf("%s: ReadShared then ReadUnique in consecutive cycles got %s and %s", name,
                    response_name(first), response_name(second)));
    check(env.cores.held_count > held_before,
          $sformatf("%s: core 1 did not hold the own-pair snoop until its Comp arrived", name));
    expect_states(name, line, 0, CACHE_UNIQUE, 1, CACHE_INVALID);
    env.completion_port.delay_min = 0;
    env.completion_port.delay_max = 0;
    settle(2000);
  endtask

  // TWO UPGRADES OF ONE SHARED LINE, AND A SNOOP ROUND BEHIND A FULL RETRY LIST
  task upgrade_pair(int variant, int gap, int snoop_delay, int completion_delay);
    string name;
    ha_request first;
    ha_request second;
    logic [LINE_BITS-1:0] line;
    name = $sformatf("review2_upgrade %0d", variant);
    line = make_line(2, 50 + variant, 21000 + variant);

    // Cores 4 and 10 of pairs 2 and 5 share the line
    expect_response(env.offer(4, line, READ_SHARED), 0, name);
    expect_response(env.offer(10, line, READ_SHARED), 0, name);
    settle(2000);

    env.snoop_port.delay_min = snoop_delay;
    env.snoop_port.delay_max = snoop_delay;
    env.completion_port.delay_min = completion_delay;
    env.completion_port.delay_max = completion_delay;
    wait_credits(2);
    first = env.offer(4, line, READ_UNIQUE);
    cycles(gap);
    second = env.offer(10, line, READ_UNIQUE);
    wait_done(first, 4000);
    wait_done(second, 4000);
    check(first.response_retry && second.response_retry, $sformatf("%s: an upgrade of a shared line got Comp", name));
    check(first.grant_cycle < second.grant_cycle,
          $sformatf("%s: core 10 granted in cycle %0d before core 4 in cycle %0d", name, second.grant_cycle,
                    first.grant_cycle));
    check(first.grant_ack_cycle >= 0 && second.grant_cycle > first.grant_ack_cycle,
          $sformatf("%s: core 10 granted in cycle %0d before the GrantAck of core 4 in cycle %0d", name,
                    second.grant_cycle, first.grant_ack_cycle));
    check(first.expected_unique && second.expected_unique, $sformatf("%s: a Grant was not Unique", name));
    expect_states(name, line, 10, CACHE_UNIQUE, 4, CACHE_INVALID);
    channels_at_once();
    settle(2000);
  endtask

  task full_list_case();
    string name;
    ha_request fill[$];
    ha_request joined[$];
    ha_request spender;
    ha_request head;
    ha_request upgrade;
    logic [LINE_BITS-1:0] shared_line;
    logic [LINE_BITS-1:0] victim;
    logic [95:0] flit;
    logic [31:0] status;
    bit found;
    int start;
    int core;
    int waited;
    int parked;
    name = "review2_upgrade full list";

    // Every line of set 60 in bank 3 held by core 14 of pair 7, and a line of bank 0 shared by 20 pairs
    for (int way = 0; way < WAYS; way++)
      fill.push_back(env.offer(14, make_line(3, 60, 22000 + way), READ_SHARED));
    shared_line = make_line(0, 61, 22050);
    for (int pair = 8; pair < 28; pair++)
      fill.push_back(send_request(pair, shared_line, READ_SHARED));
    wait_all(fill, 4000, name);
    settle(2000);

    // The home spends its snoop credits on a round to the 20 pairs and gets none back. The round's acknowledges
    // wait too, or its Grant would free a retry-list entry for the request that must stay in the buffer.
    env.snoop_port.stall_until = env.cycle + 1000000;
    env.cores.held_lines[shared_line] = 1;
    start = env.snoop_flits.size();
    spender = env.offer(62, shared_line, READ_UNIQUE);
    wait_response(spender, 2000);
    cycles(40);
    check(env.snoop_flits.size() - start < 20,
          $sformatf("%s: all 20 snoops left while snoop credits were held", name));

    // The eviction's snoop waits in the home
    start = env.snoop_flits.size();
    head = env.offer(20, make_line(3, 60, 22100), READ_SHARED);
    wait_response(head, 2000);
    cycles(100);
    check(head.response_retry, $sformatf("%s: a miss on a full set got Comp", name));
    check(!find_snoop(start, 3, 60, '0, flit), $sformatf("%s: the eviction's snoop left without a credit", name));

    // Misses to other lines of the set join the eviction until the retry list is full
    core = 0;
    parked = env.scoreboard.outstanding();
    for (int i = 0; i < RETRY_ENTRIES - parked; i++) begin
      core = (core + 1) % CORES;
      if (core / 2 == 7)
        core = 16;
      joined.push_back(env.offer(core, make_line(3, 60, 22200 + i), (i % 4 == 3) ? READ_UNIQUE : READ_SHARED));
    end
    wait_responses(joined, 4000);
    foreach (joined[i])
      if (!joined[i].response_retry)
        check(0, $sformatf("%s: %s got Comp while an eviction was in flight in its set", name, joined[i].describe()));
    reg_read(REG_STATUS, status);
    check(status[1] == 1 && status[24:16] == RETRY_ENTRIES,
          $sformatf("%s: STATUS reads %h with %0d requests parked", name, status, RETRY_ENTRIES));

    // The victim's sharer asks for it Unique; the request waits in the request buffer. The tree names way 0 after
    // the set was filled in way order.
    victim = make_line(3, 60, 22000);
    upgrade = env.offer(14, victim, READ_UNIQUE);
    cycles(200);
    check(env.waiting_send.size() == 0, $sformatf("%s: the ReadUnique of core 14 was not sent", name));
    check(!upgrade.response_seen,
          $sformatf("%s: the ReadUnique of core 14 was answered while the retry list was full", name));

    // Snoop credits return; everything must drain without a stretch of silence
    progress_bound = 3000;
    env.snoop_port.stall_until = 0;
    wait_snoop(start, 3, 60, '0, 400, flit, found);
    check(found && flit[1:0] == SNP_INVALIDATE && flit[44:7] == victim,
          $sformatf("%s: the eviction sent %s, the tree gives way 0 (line %h, held by core 14)", name,
                    found ? snoop_text(flit) : "no snoop", victim));
    waited = 0;
    while (env.scoreboard.outstanding() > 1 && waited < 60000) begin
      cycles(1);
      waited++;
    end
    env.cores.held_lines.delete(shared_line);
    joined.push_back(spender);
    joined.push_back(head);
    joined.push_back(upgrade);
    wait_all(joined, 100, name);
    progress_bound = 0;
    check(upgrade.expected_unique, $sformatf("%s: core 14 was not granted Unique", name));
    settle(4000);
    check_retry_list_empty();
  endtask

  task upgrade_case();
    upgrade_pair(0, 1, 0, 0);
    upgrade_pair(1, 3, 0, 30);
    upgrade_pair(2, 1, 20, 0);
    upgrade_pair(3, 6, 10, 25);
    full_list_case();
  endtask

  // A REQUEST MEETS THE LAST ACKNOWLEDGE OF AN INSTALL IN ITS SET OR ITS SHARER WORD
  task install_race(int index, int offset, bit other_set);
    string name;
    ha_request fill[$];
    ha_request evicting;
    ha_request request;
    ha_request probe;
    logic [LINE_BITS-1:0] hit_line;
    logic [95:0] flit;
    logic [95:0] found[$];
    logic [PAIRS-1:0] snooped;
    bit seen;
    int set;
    int tag;
    int start;
    name = $sformatf("review2_install_race %s offset %0d", other_set ? "next set" : "same set", offset);
    set = 70 + 2 * index;
    tag = 23000 + 32 * index;

    // Ways 0 to 7 in order, so the tree names way 0 as the victim. Way 1 of the set, and ways 0 and 1 of the next
    // set, share its tag and sharer word numbers.
    for (int way = 0; way < WAYS; way++)
      fill.push_back(env.offer(24, make_line(0, set, tag + way), READ_SHARED));
    if (other_set)
      for (int way = 0; way < WAYS; way++)
        fill.push_back(env.offer(26, make_line(0, set + 1, tag + 16 + way), READ_SHARED));
    wait_all(fill, 4000, name);
    settle(2000);
    hit_line = other_set ? make_line(0, set + 1, tag + 16 + index % 2) : make_line(0, set, tag + 1);

    // The eviction's acknowledge is held
    for (int way = 0; way < WAYS; way++)
      env.cores.held_lines[make_line(0, set, tag + way)] = 1;
    start = env.snoop_flits.size();
    evicting = env.offer(30, make_line(0, set, tag + 8), READ_SHARED);
    wait_snoop(start, 0, set, '0, 400, flit, seen);
    check(seen && flit[44:7] == make_line(0, set, tag),
          $sformatf("%s: the eviction snooped %s, the tree gives way 0 (line %h)", name,
                    seen ? $sformatf("line %h", flit[44:7]) : "nothing", make_line(0, set, tag)));
    cycles(6);
    wait_credits(2);

    // The request and the last acknowledge leave at the chosen distance
    if (offset <= 0)
      request = env.offer(40, hit_line, READ_SHARED);
    cycles(offset < 0 ? -offset : 0);
    for (int way = 0; way < WAYS; way++)
      env.cores.held_lines.delete(make_line(0, set, tag + way));
    cycles(offset > 0 ? offset : 0);
    if (offset > 0)
      request = env.offer(40, hit_line, READ_SHARED);
    wait_done(evicting, 4000);
    wait_done(request, 4000);
    if (offset == 0)
      check(request.sent_cycle == env.last_ack_cycle,
            $sformatf("%s: the request left in cycle %0d and the last acknowledge in cycle %0d", name,
                      request.sent_cycle, env.last_ack_cycle));
    check(!request.response_retry,
          $sformatf("%s: ReadShared on a Shared line with no entry on it got Retry", name));
    settle(2000);

    // A ReadUnique from another pair snoops every sharer, the pair just added included
    start = env.snoop_flits.size();
    probe = env.offer(50, hit_line, READ_UNIQUE);
    wait_done(probe, 4000);
    line_snoops(start, hit_line, found);
    snooped = '0;
    foreach (found[i])
      snooped[found[i][6:2]] = 1;
    check(snooped == ((PAIRS'(1) << 20) | (PAIRS'(1) << (other_set ? 13 : 12))),
          $sformatf("%s: the ReadUnique on line %h snooped pairs %h, the sharers are pairs 20 and %0d", name, hit_line,
                    snooped, other_set ? 13 : 12));
    settle(2000);

    // The installed line is found in its way with its one sharer
    start = env.snoop_flits.size();
    probe = env.offer(52, evicting.line, READ_UNIQUE);
    wait_done(probe, 4000);
    line_snoops(start, evicting.line, found);
    check(found.size() == 1 && found[0][6:2] == 5'd15,
          $sformatf("%s: the ReadUnique on the installed line %h sent %0d snoops, the first %s", name, evicting.line,
                    found.size(), found.size() > 0 ? snoop_text(found[0]) : "none"));
    settle(2000);
  endtask

  task install_race_case();
    int index;
    index = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      install_race(index, offset, 0);
      install_race(index + 1, offset, 1);
      index += 2;
    end
  endtask

  // A WAITER OF THE OLDEST ENTRY MOVES TO THE ENTRY THAT TOOK ITS LINE
  task waiter_move_case();
    string name;
    logic [LINE_BITS-1:0] lines[$];
    logic [LINE_BITS-1:0] line;
    ha_request setup[$];
    ha_request rounds[$];
    ha_request first;
    ha_request second;
    ha_request probe;
    logic [95:0] flit;
    logic [95:0] found[$];
    bit seen;
    int start;
    int oldest;
    int rival;
    name = "review2_waiter_move";
    line = make_line(1, 9, 24200);

    // Set 9 full, held by core 4; 28 lines shared by cores 0 and 3, the first in set 5
    for (int way = 0; way < WAYS; way++)
      setup.push_back(env.offer(4, make_line(1, 9, 24100 + way), READ_SHARED));
    lines.push_back(make_line(1, 5, 24000));
    for (int k = 1; k < VICTIM_DEPTH; k++)
      lines.push_back(make_line(1, 100 + k, 24000));
    foreach (lines[k]) begin
      setup.push_back(env.offer(0, lines[k], READ_SHARED));
      setup.push_back(env.offer(3, lines[k], READ_SHARED));
    end
    wait_all(setup, 8000, name);
    settle(2000);

    // Every tracker entry of bank 1 runs a round with held acknowledges, the one for set 5 first
    foreach (lines[k])
      env.cores.held_lines[lines[k]] = 1;
    start = env.snoop_flits.size();
    rounds.push_back(env.offer(62, lines[0], READ_UNIQUE));
    wait_snoop(start, 1, 5, lines[0], 400, flit, seen);
    check(seen, $sformatf("%s: the round in set 5 sent no snoop", name));
    oldest = int'(flit[51:47]);
    for (int k = 1; k < VICTIM_DEPTH; k++)
      rounds.push_back(env.offer(62, lines[k], READ_UNIQUE));
    wait_responses(rounds, 2000);
    cycles(20);

    // Core 40 misses on the full set 9 with the tracker full, so it joins the oldest entry
    start = env.snoop_flits.size();
    first = env.offer(40, line, READ_UNIQUE);
    wait_response(first, 2000);
    cycles(20);
    check(first.response_retry, $sformatf("%s: a miss on a full tracker got Comp", name));
    check(!find_snoop(start, 1, 9, '0, flit),
          $sformatf("%s: a miss on a full tracker started a round: %s", name, snoop_text(flit)));

    // One entry frees, and core 50 makes a new entry for the same line
    env.cores.held_lines.delete(lines[10]);
    wait_done(rounds[10], 2000);
    cycles(20);
    for (int way = 0; way < WAYS; way++)
      env.cores.held_lines[make_line(1, 9, 24100 + way)] = 1;
    start = env.snoop_flits.size();
    second = env.offer(50, line, READ_UNIQUE);
    wait_response(second, 2000);
    wait_snoop(start, 1, 9, '0, 400, flit, seen);
    rival = int'(flit[51:47]);
    check(second.response_retry && seen && flit[1:0] == SNP_INVALIDATE && rival != oldest,
          $sformatf("%s: the miss of core 50 on set 9 started %s", name, seen ? snoop_text(flit) : "no round"));

    // The oldest entry grants its head, then moves core 40 to the rival entry without a message
    start = env.snoop_flits.size();
    env.cores.held_lines.delete(lines[0]);
    wait_done(rounds[0], 2000);
    cycles(60);
    check(first.status == REQUEST_RETRIED, $sformatf("%s: core 40 was granted before the rival entry's install", name));
    for (int i = start; i < env.snoop_flits.size(); i++)
      if (int'(env.snoop_flits[i][51:47]) == oldest && int'(env.snoop_flits[i][46:45]) == 1)
        check(0, $sformatf("%s: the oldest entry started a round for its moved waiter: %s", name,
                           snoop_text(env.snoop_flits[i])));

    // The rival's eviction ends: core 50 first, core 40 after its GrantAck
    for (int way = 0; way < WAYS; way++)
      env.cores.held_lines.delete(make_line(1, 9, 24100 + way));
    wait_done(second, 4000);
    wait_done(first, 4000);
    check(second.grant_key % ENTRY_SLOTS == rival && first.grant_key % ENTRY_SLOTS == rival,
          $sformatf("%s: cores 50 and 40 granted by entries %0d and %0d, the rival entry is %0d", name,
                    second.grant_key % ENTRY_SLOTS, first.grant_key % ENTRY_SLOTS, rival));
    check(second.grant_ack_cycle >= 0 && second.grant_ack_cycle < first.grant_cycle,
          $sformatf("%s: core 40 granted in cycle %0d, the GrantAck of core 50 came in cycle %0d", name,
                    first.grant_cycle, second.grant_ack_cycle));
    expect_states(name, line, 40, CACHE_UNIQUE, 50, CACHE_INVALID);
    cycles(20);

    // The line is in one way: a reader snoops its one holder
    start = env.snoop_flits.size();
    probe = env.offer(60, line, READ_SHARED);
    wait_done(probe, 4000);
    line_snoops(start, line, found);
    check(found.size() == 1 && found[0][6:2] == 5'd20 && found[0][1:0] == SNP_SHARED,
          $sformatf("%s: a ReadShared on line %h sent %0d snoops, the first %s", name, line, found.size(),
                    found.size() > 0 ? snoop_text(found[0]) : "none"));

    foreach (lines[k])
      env.cores.held_lines.delete(lines[k]);
    wait_all(rounds, 8000, name);
    settle(4000);
    check_retry_list_empty();
  endtask

  // A REPLAYED WAITER MOVES WITHIN ITS SET WHILE THE TWO OLDEST ENTRIES CLOSE OR INSTALL
  // Rounds with held acknowledges are opened until the newest lands on an entry that has not yet been third-oldest,
  // and the rounds between it and the two oldest are closed. Each entry of each bank takes the third place once.
  int line_owner[logic [LINE_BITS-1:0]];
  bit replay_busy = 0;

  // A ReadUnique round from whichever of the bank's two requesters does not hold the line
  function int round_core(logic [LINE_BITS-1:0] line);
    int bank;
    bank = line_bank(line);
    return line_owner[line] == 2 * bank ? 8 + 2 * bank : 2 * bank;
  endfunction

  task open_round(string name, logic [LINE_BITS-1:0] line, output ha_request request, output int entry);
    int core;
    while (replay_busy)
      cycles(1);
    core = round_core(line);
    env.cores.held_lines[line] = 1;
    turn_round(name, core, line, request, entry);
    line_owner[line] = core;
  endtask

  // The entry is free again once the GrantAck of its round is in
  task wait_freed(ha_request request);
    int waited;
    wait_done(request, 2000);
    waited = 0;
    while (request.grant_ack_cycle < 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(request.grant_ack_cycle >= 0, $sformatf("%s sent no GrantAck", request.describe()));
    cycles(4);
  endtask

  task third_oldest(int bank);
    string name;
    logic [LINE_BITS-1:0] pool[$];
    logic [LINE_BITS-1:0] full_lines[$];
    logic [LINE_BITS-1:0] open_lines[$];
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] victim;
    ha_request open_requests[$];
    ha_request full_rounds[$];
    ha_request setup[$];
    ha_request request;
    ha_request waiter;
    logic [95:0] flit;
    bit [ENTRY_SLOTS-1:0] placed;
    int open_entries[$];
    int offsets[3] = '{9, 10, 11};
    int entry;
    int third;
    int start;
    int opened;
    int offset;
    int last;
    int waited;
    int lowest;
    bit found;
    name = $sformatf("review2_waiter_move third-oldest entry, bank %0d", bank);

    // One line in each of sets 140 to 167 and eight in set 170, read by core 2 * bank
    for (int k = 0; k < VICTIM_DEPTH; k++)
      pool.push_back(make_line(bank, 140 + k, 28000));
    for (int way = 0; way < WAYS; way++)
      full_lines.push_back(make_line(bank, 170, 28100 + way));
    foreach (pool[k])
      setup.push_back(env.offer(2 * bank, pool[k], READ_SHARED));
    foreach (full_lines[k])
      setup.push_back(env.offer(2 * bank, full_lines[k], READ_SHARED));
    wait_all(setup, 8000, name);
    foreach (pool[k])
      line_owner[pool[k]] = 2 * bank;
    foreach (full_lines[k])
      line_owner[full_lines[k]] = 2 * bank;
    placed = '0;

    for (int turn = 0; turn < VICTIM_DEPTH; turn++) begin
      // Rounds until the newest is on an entry not yet placed; a full tracker first closes its oldest round
      found = 0;
      opened = 0;
      while (!found && opened < 3 * VICTIM_DEPTH) begin
        if (open_lines.size() == VICTIM_DEPTH) begin
          env.cores.held_lines.delete(open_lines[0]);
          wait_freed(open_requests[0]);
          pool.push_back(open_lines.pop_front());
          void'(open_requests.pop_front());
          void'(open_entries.pop_front());
        end
        line = pool.pop_front();
        open_round(name, line, request, entry);
        open_lines.push_back(line);
        open_requests.push_back(request);
        open_entries.push_back(entry);
        opened++;
        found = open_lines.size() >= 3 && entry >= 0 && !placed[entry];
      end
      if (!found) begin
        conclude($sformatf("%s: %0d rounds reached no entry outside %h", name, opened, placed));
        return;
      end

      // The rounds between the two oldest and the newest close
      last = open_lines.size() - 1;
      while (replay_busy)
        cycles(1);
      for (int k = 2; k < last; k++)
        env.cores.held_lines.delete(open_lines[k]);
      for (int k = 2; k < last; k++)
        wait_freed(open_requests[k]);
      for (int k = last - 1; k >= 2; k--) begin
        pool.push_back(open_lines[k]);
        open_lines.delete(k);
        open_requests.delete(k);
        open_entries.delete(k);
      end
      third = open_entries[2];

      // Every way of set 170 under a round younger than the third
      while (replay_busy)
        cycles(1);
      foreach (full_lines[k])
        env.cores.held_lines[full_lines[k]] = 1;
      full_rounds.delete();
      foreach (full_lines[k]) begin
        int core;
        core = round_core(full_lines[k]);
        full_rounds.push_back(env.offer(core, full_lines[k], READ_UNIQUE));
        line_owner[full_lines[k]] = core;
      end
      wait_responses(full_rounds, 2000);
      cycles(20);
      foreach (full_rounds[k])
        check(full_rounds[k].response_retry, $sformatf("%s: %s got Comp", name, full_rounds[k].describe()));

      // A miss on the full set joins the oldest
      while (replay_busy)
        cycles(1);
      start = env.snoop_flits.size();
      waiter = env.offer(16 + 2 * bank, make_line(bank, 170, 28200 + turn), READ_SHARED);
      wait_response(waiter, 2000);
      cycles(20);
      check(waiter.response_retry && !find_snoop(start, bank, 170, '0, flit),
            $sformatf("%s: a miss on a set whose ways all have entries was not parked", name));

      // The oldest grants its head and its GrantAck replays the waiter, the last on its list. The last acknowledge of
      // the second-oldest follows that GrantAck by 9 to 11 cycles, so that it installs as the waiter is replayed.
      // Traffic of the other banks would move that window, so they wait while one bank runs this step.
      offset = offsets[(turn + bank) % 3];
      while (replay_busy)
        cycles(1);
      replay_busy = 1;
      cycles(16);
      env.cores.hold_grant_acks = 1;
      env.cores.held_lines.delete(open_lines[0]);
      wait_done(open_requests[0], 2000);
      cycles(4);
      env.cores.hold_grant_acks = 0;
      waited = 0;
      while (open_requests[0].grant_ack_cycle < 0 && waited < 100) begin
        cycles(1);
        waited++;
      end
      cycles(offset);
      env.cores.held_lines.delete(open_lines[1]);
      wait_done(open_requests[1], 2000);
      replay_busy = 0;
      cycles(60);
      check(waiter.status == REQUEST_RETRIED,
            $sformatf("%s: core %0d was granted by entry %0d while every way of its set was under a round", name,
                      waiter.core, waiter.grant_key % ENTRY_SLOTS));

      // The rounds of the full set end. The waiter moved to the lowest-numbered entry of set 170, which evicts a way
      // of the set for it while the third-oldest still holds its round.
      while (replay_busy)
        cycles(1);
      start = env.snoop_flits.size();
      foreach (full_lines[k])
        env.cores.held_lines.delete(full_lines[k]);
      foreach (full_rounds[k])
        wait_done(full_rounds[k], 2000);
      lowest = ENTRY_SLOTS;
      foreach (full_rounds[k])
        if (full_rounds[k].grant_key % ENTRY_SLOTS < lowest)
          lowest = full_rounds[k].grant_key % ENTRY_SLOTS;
      waited = 0;
      while (waiter.status != REQUEST_GRANTED && waited < 2000) begin
        cycles(1);
        waited++;
      end
      check(waiter.status == REQUEST_GRANTED && waiter.grant_key % ENTRY_SLOTS == lowest,
            $sformatf("%s: core %0d %s, the lowest-numbered entry of set 170 is %0d, offset %0d", name, waiter.core,
                      waiter.status == REQUEST_GRANTED
                          ? $sformatf("was granted by entry %0d", waiter.grant_key % ENTRY_SLOTS)
                          : $sformatf("got no Grant while entry %0d, third-oldest, held its round", third),
                      lowest, offset));
      wait_freed(waiter);
      placed[third] = 1;
      victim = '0;
      if (find_snoop(start, bank, 170, '0, flit))
        victim = flit[44:7];
      found = 0;
      foreach (full_lines[k])
        if (full_lines[k] == victim) begin
          full_lines[k] = waiter.line;
          found = 1;
        end
      check(found, $sformatf("%s: the waiter's eviction snooped no line of set 170", name));
      line_owner[waiter.line] = waiter.core;

      // The third-oldest ends
      while (replay_busy)
        cycles(1);
      env.cores.held_lines.delete(open_lines[2]);
      wait_freed(open_requests[2]);
      wait_freed(open_requests[0]);
      wait_freed(open_requests[1]);
      foreach (full_rounds[k])
        wait_freed(full_rounds[k]);
      foreach (open_lines[k])
        pool.push_back(open_lines[k]);
      open_lines.delete();
      open_requests.delete();
      open_entries.delete();
    end
    check($countones(placed) == VICTIM_DEPTH,
          $sformatf("%s: entries %h were third-oldest, expected all %0d", name, placed, VICTIM_DEPTH));
  endtask

  task third_oldest_case();
    fork
      third_oldest(0);
      third_oldest(1);
      third_oldest(2);
      third_oldest(3);
    join
    settle(4000);
    check_retry_list_empty();
  endtask

  // EVERY ENTRY IN TURN AS THE OLDEST
  // A ReadUnique round on a line that another core shares, and the entry that its snoop names
  task turn_round(string name, int core, logic [LINE_BITS-1:0] line, output ha_request request, output int entry);
    logic [95:0] flit;
    bit found;
    int start;
    start = env.snoop_flits.size();
    request = env.offer(core, line, READ_UNIQUE);
    wait_snoop(start, line_bank(line), line_set(line), line, 2000, flit, found);
    wait_response(request, 2000);
    check(found && request.response_retry,
          $sformatf("%s: %s started no round", name, request.describe()));
    entry = found ? int'(flit[51:47]) : -1;
  endtask

  // The tracker of each bank stays full while its oldest round ends, one at a time, and each time a request that
  // came in on the full tracker must be replayed by the entry that was oldest. A new round refills the freed entry,
  // so after 28 turns every entry has been the oldest once.
  task oldest_turn(int bank);
    string name;
    logic [LINE_BITS-1:0] round_lines[$];
    logic [LINE_BITS-1:0] waiter_lines[$];
    logic [LINE_BITS-1:0] age_lines[$];
    ha_request setup[$];
    ha_request age_heads[$];
    ha_request waiter;
    ha_request head;
    logic [95:0] flit;
    bit [ENTRY_SLOTS-1:0] turned;
    int age_entries[$];
    int sharer;
    int requester;
    int waiting_core;
    int entry;
    int start;
    int waited;
    name = $sformatf("review2_waiter_move oldest entry turns, bank %0d", bank);
    sharer = 32 + bank;
    requester = 40 + bank;
    waiting_core = 48 + bank;

    // Two round lines and one waiter line in each of sets 228 to 255, shared by one core
    for (int k = 0; k < VICTIM_DEPTH; k++) begin
      round_lines.push_back(make_line(bank, 228 + k, 29000));
      round_lines.push_back(make_line(bank, 228 + k, 29001));
      waiter_lines.push_back(make_line(bank, 228 + k, 29002));
    end
    foreach (round_lines[k])
      setup.push_back(env.offer(sharer, round_lines[k], READ_SHARED));
    foreach (waiter_lines[k])
      setup.push_back(env.offer(sharer, waiter_lines[k], READ_SHARED));
    wait_all(setup, 8000, name);
    foreach (round_lines[k])
      env.cores.held_lines[round_lines[k]] = 1;

    // Every entry runs a round with held acknowledges, in a known age order
    for (int k = 0; k < VICTIM_DEPTH; k++) begin
      turn_round(name, requester, round_lines[0], head, entry);
      age_lines.push_back(round_lines.pop_front());
      age_heads.push_back(head);
      age_entries.push_back(entry);
    end
    cycles(20);

    turned = '0;
    for (int k = 0; k < VICTIM_DEPTH; k++) begin
      // A request on the full tracker is parked
      start = env.snoop_flits.size();
      waiter = env.offer(waiting_core, waiter_lines[k], READ_UNIQUE);
      wait_response(waiter, 2000);
      cycles(10);
      check(waiter.response_retry && !find_snoop(start, bank, line_set(waiter.line), waiter.line, flit),
            $sformatf("%s: %s on a full tracker was not parked", name, waiter.describe()));

      // The oldest round ends, and its entry replays the request
      env.cores.held_lines.delete(age_lines[0]);
      wait_done(age_heads[0], 2000);
      waited = 0;
      while (waiter.status != REQUEST_GRANTED && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (waiter.status != REQUEST_GRANTED) begin
        conclude($sformatf("%s: %s not granted %0d cycles after the round of entry %0d, the oldest, ended", name,
                           waiter.describe(), waited, age_entries[0]));
        return;
      end
      check(waiter.grant_key % ENTRY_SLOTS == age_entries[0],
            $sformatf("%s: %s was granted by entry %0d, the oldest is entry %0d", name, waiter.describe(),
                      waiter.grant_key % ENTRY_SLOTS, age_entries[0]));
      turned[age_entries[0]] = 1;
      cycles(20);
      age_lines.delete(0);
      age_heads.delete(0);
      age_entries.delete(0);

      // A new round refills the tracker as the youngest
      turn_round(name, requester, round_lines[0], head, entry);
      age_lines.push_back(round_lines.pop_front());
      age_heads.push_back(head);
      age_entries.push_back(entry);
      cycles(10);
    end
    check($countones(turned) == VICTIM_DEPTH,
          $sformatf("%s: entries %h were the oldest, expected all %0d", name, turned, VICTIM_DEPTH));

    foreach (age_lines[k])
      env.cores.held_lines.delete(age_lines[k]);
    wait_all(age_heads, 4000, name);
  endtask

  task oldest_turn_case();
    fork
      oldest_turn(0);
      oldest_turn(1);
      oldest_turn(2);
      oldest_turn(3);
    join
    settle(4000);
    check_retry_list_empty();
  endtask

  // RESPONSES FROM BEFORE A CORE RESET
  // Stale acknowledges are let go while new entries of the same bank wait for acknowledges, and stale GrantAcks
  // while new Grants wait for GrantAcks; either one taken would release a new entry early
  function int live_matches(bit grant_acks);
    int count;
    count = 0;
    foreach (env.stale[i]) begin
      int key;
      if ((env.stale[i][1:0] == SRSP_GRANT_ACK) != grant_acks)
        continue;
      key = int'(env.stale[i][46:45]) * ENTRY_SLOTS + int'(env.stale[i][51:47]);
      if (grant_acks) begin
        foreach (env.scoreboard.awaiting_grant_ack[j])
          if (env.scoreboard.awaiting_grant_ack[j].grant_key == key) begin
            count++;
            break;
          end
      end
      else begin
        foreach (env.scoreboard.records[j])
          if (env.scoreboard.records[j].key == key && !env.scoreboard.records[j].acked) begin
            count++;
            break;
          end
      end
    end
    return count;
  endfunction

  function int stale_count(bit grant_acks);
    int count;
    count = 0;
    foreach (env.stale[i])
      if ((env.stale[i][1:0] == SRSP_GRANT_ACK) == grant_acks)
        count++;
    return count;
  endfunction

  task core_reset_case();
    string name;
    logic [LINE_BITS-1:0] old_lines[$];
    logic [LINE_BITS-1:0] new_lines[$];
    ha_request setup[$];
    ha_request rounds[$];
    ha_request waiters[$];
    ha_request first;
    longint credit_cycle;
    int stale_before;
    int resent_before;
    int matched;
    int grants_before;
    int snoops_before;
    logic [31:0] value;
    bit read_done;
    logic [31:0] read_data;
    name = "review2_core_reset";

    // Rounds in bank 2 with held acknowledges, and three that end in a Grant whose GrantAck is held
    for (int k = 0; k < 9; k++)
      old_lines.push_back(make_line(2, 120 + k, 25000));
    foreach (old_lines[k])
      setup.push_back(env.offer(7, old_lines[k], READ_SHARED));
    wait_all(setup, 4000, name);
    settle(2000);
    foreach (old_lines[k])
      env.cores.held_lines[old_lines[k]] = 1;
    env.cores.hold_grant_acks = 1;
    foreach (old_lines[k])
      rounds.push_back(env.offer(20, old_lines[k], READ_UNIQUE));
    wait_responses(rounds, 2000);
    cycles(20);
    for (int k = 6; k < 9; k++)
      env.cores.held_lines.delete(old_lines[k]);
    for (int k = 6; k < 9; k++)
      while (rounds[k].status != REQUEST_GRANTED && env.cycle < cycle_limit)
        cycles(1);

    // Traffic elsewhere, then the cores stop, drop their lines and the reset comes
    env.traffic_on = 1;
    cycles(300);
    env.stale_hold = 1;
    resent_before = env.resent;
    #(period_ns / 3.0);
    bus.rst_n = 0;
    env.reset_begin();
    stale_before = env.stale_sent;
    check(stale_count(0) > 0 && stale_count(1) > 0,
          $sformatf("%s: %0d acknowledges and %0d GrantAcks turn stale, expected some of each", name, stale_count(0),
                    stale_count(1)));
    $display("BENCH %s: core reset at cycle %0d, %0d acknowledges and %0d GrantAcks turn stale, %0d to send again",
             name, env.cycle, stale_count(0), stale_count(1), env.resend.size());

    // An AXI read offered during the reset waits for its end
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
        cycles(30);
        check(!read_done, $sformatf("%s: an AXI read finished while rst_n was asserted", name));
        between_clock_edges();
        bus.rst_n = 1;
        env.reset_end();
      end
    join
    mark_clear();
    base_stale = stale_before;
    check(read_data == 32'h1, $sformatf("%s: CTRL reads %h after the core reset", name, read_data));

    // A request offered before the first credit leaves in the cycle after it
    first = env.offer(9, make_line(1, 3, 25300), READ_UNIQUE);
    while (env.request_port.credits_seen == 0 && env.cycle < cycle_limit)
      cycles(1);
    credit_cycle = env.request_port.first_credit_cycle;
    wait_done(first, 4000);
    check(first.sent_cycle == credit_cycle + 1,
          $sformatf("%s: the first request left in cycle %0d, the first credit came in cycle %0d", name,
                    first.sent_cycle, credit_cycle));
    check(credit_cycle - env.release_cycle >= SETS,
          $sformatf("%s: credits returned %0d cycles after the release", name, credit_cycle - env.release_cycle));
    wait_ready();
    reg_read(REG_STATUS, value);
    check(value[0] == 1, $sformatf("%s: STATUS.READY low once credits are back", name));

    // New rounds in bank 2 with held acknowledges, each with a waiter
    setup.delete();
    rounds.delete();
    for (int k = 0; k < 12; k++)
      new_lines.push_back(make_line(2, 140 + k, 25100));
    foreach (new_lines[k])
      setup.push_back(env.offer(8, new_lines[k], READ_SHARED));
    wait_all(setup, 4000, name);
    settle(4000);
    foreach (new_lines[k])
      env.cores.held_lines[new_lines[k]] = 1;
    foreach (new_lines[k])
      rounds.push_back(env.offer(22, new_lines[k], READ_UNIQUE));
    wait_responses(rounds, 2000);
    foreach (new_lines[k])
      waiters.push_back(env.offer(10, new_lines[k], READ_SHARED));
    wait_responses(waiters, 2000);
    cycles(20);

    // Stale acknowledges while the new rounds wait for theirs
    matched = live_matches(0);
    grants_before = env.scoreboard.grants;
    env.release_stale(1, 0);
    cycles(80);
    check(matched > 0, $sformatf("%s: no stale acknowledge named an entry with a round in flight", name));
    check(env.scoreboard.grants == grants_before,
          $sformatf("%s: %0d Grants left while every new round still waited for its acknowledge", name,
                    env.scoreboard.grants - grants_before));

    // Stale GrantAcks while the new Grants wait for theirs
    env.cores.hold_grant_acks = 1;
    foreach (new_lines[k])
      env.cores.held_lines.delete(new_lines[k]);
    foreach (rounds[k])
      while (rounds[k].status != REQUEST_GRANTED && env.cycle < cycle_limit)
        cycles(1);
    cycles(20);
    matched = live_matches(1);
    grants_before = env.scoreboard.grants;
    snoops_before = env.scoreboard.snoops;
    env.release_stale(0, 1);
    cycles(80);
    check(matched > 0, $sformatf("%s: no stale GrantAck named an entry that waits for a GrantAck", name));
    check(env.scoreboard.grants == grants_before && env.scoreboard.snoops == snoops_before,
          $sformatf("%s: %0d snoops and %0d Grants left while every new Grant waited for its GrantAck", name,
                    env.scoreboard.snoops - snoops_before, env.scoreboard.grants - grants_before));
    env.cores.hold_grant_acks = 0;
    env.stale_hold = 0;
    wait_all(waiters, 4000, name);
    settle(4000);
    check(env.resent > resent_before, $sformatf("%s: no request was sent again after the reset", name));

    // Traffic after READY
    env.traffic_on = 1;
    cycles(1500);
    env.traffic_on = 0;
    settle(10000);
    check(env.stale_sent > stale_before, $sformatf("%s: no stale response was sent", name));
    check_counters("after the core reset");
    check_retry_list_empty();
  endtask

  // CLEAR AND THE RESET OF ONE DOMAIN
  int clear_tag = 26000;
  int errors_counted = 0;

  task make_events(string name);
    ha_request request;
    env.traffic_on = 1;
    cycles(300);
    env.traffic_on = 0;
    settle(8000);
    request = env.offer(44, make_line(3, 200, clear_tag), 3);
    clear_tag++;
    wait_done(request, 2000);
    errors_counted++;
    settle(2000);
  endtask

  task expect_errors(string when);
    logic [31:0] value;
    reg_expect(REG_ERROR_COUNT, errors_counted, {"ERROR_COUNT ", when});
    reg_read(REG_ERROR_LOG, value);
    check(errors_counted > 0 ? (value[31] && value[30:28] == 1) : value == 0,
          $sformatf("ERROR_LOG reads %h %s with %0d errors counted", value, when, errors_counted));
  endtask

  task clear_once(string when);
    clear_counters();
    errors_counted = 0;
    check_counters(when);
    expect_errors(when);
  endtask

  task axi_reset_alone(string when);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    env.traffic_on = 1;
    cycles(50);
    #(period_ns / 3.0);
    bus.axi_rst_n = 0;
    cycles(20);
    check(!bus.s_axi_awready && !bus.s_axi_wready && !bus.s_axi_arready,
          $sformatf("AXI reset %s: a ready signal is high during the reset", when));
    @(negedge bus.axi_clk);
    @(negedge bus.clk);
    bus.axi_rst_n = 1;
    axi.read(REG_CTRL, data, response, ok, 1);
    check(ok && data == 32'h1,
          $sformatf("AXI reset %s: CTRL reads %h in the first access after the reset", when, data));
    cycles(100);
    env.traffic_on = 0;
    settle(8000);
    check_counters($sformatf("after the AXI reset %s", when));
    expect_errors($sformatf("after the AXI reset %s", when));
  endtask

  task clear_reset_case();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    int stale_before;
    string name;
    name = "review2_clear_reset";
    env.traffic.sets_per_bank = 16;
    env.traffic.lines_per_set = 6;
    env.traffic.set_stride = 11;
    env.traffic.tag_base = 27000;
    env.traffic.unique_percent = 30;
    env.traffic.offer_percent = 60;
    env.traffic.upgrades = 1;

    // AXI reset after three CLEAR writes
    for (int i = 0; i < 3; i++)
      clear_once("after a CLEAR");
    make_events(name);
    reg_read(REG_REQUESTS, value);
    check(value > 0, $sformatf("%s: REQUESTS reads 0 after traffic", name));
    check_counters("before the AXI reset");
    expect_errors("before the AXI reset");
    axi_reset_alone("after three CLEAR writes");

    // One CLEAR acts once, and another AXI reset after it clears nothing
    clear_once("after the CLEAR that followed the AXI reset");
    make_events(name);
    axi_reset_alone("after one CLEAR write");
    clear_once("after the CLEAR that followed the second AXI reset");

    // Core reset after one CLEAR write, in mid-traffic
    make_events(name);
    check_counters("before the core reset");
    env.traffic_on = 1;
    cycles(100);
    #(period_ns / 3.0);
    bus.rst_n = 0;
    env.reset_begin();
    stale_before = env.stale_sent;
    cycles(30);
    between_clock_edges();
    bus.rst_n = 1;
    env.reset_end();
    axi.read(REG_CTRL, data, response, ok, 1);
    check(ok && data == 32'h1, $sformatf("%s: CTRL reads %h in the first access after the core reset", name, data));

    // The reset itself cleared the counters; later events stay counted
    mark_clear();
    base_stale = stale_before;
    errors_counted = 0;
    wait_ready();
    settle(8000);
    check_counters("after the core reset");
    expect_errors("after the core reset");
    make_events(name);
    cycles(400);
    check_counters("some hundred cycles after events that followed the core reset");
    expect_errors("some hundred cycles after events that followed the core reset");

    // A CLEAR after the core reset acts once
    clear_once("after the CLEAR that followed the core reset");
    make_events(name);
    cycles(400);
    check_counters("after events that followed that CLEAR");
    expect_errors("after events that followed that CLEAR");
  endtask

  // ACKNOWLEDGES FOR ENTRIES PAST THE TRACKER
  // Each flit copies the newest snoop but names entry 28 to 31, as a corrupted route field would. The scoreboard never
  // sees these flits, so the counter checks expect ACKS and GRANT_ACKS to leave them out. Old-epoch ones go through
  // the stale queue, so that STALE_ACKS counts them.
  logic [31:0] expected_log = 0;

  task past_tracker(string name, logic [1:0] opcode, int first_entry, int count, bit stale, int code);
    logic [95:0] snoop;
    logic [63:0] flit;
    int start;
    int sent_before;
    int waited;

    // A snoop that has just left, for a line other than the logged one
    start = env.snoop_flits.size();
    waited = 0;
    while (waited < 2000 && (env.snoop_flits.size() == start || env.snoop_flits[$][27:2] == expected_log[27:2])) begin
      cycles(1);
      waited++;
    end
    if (env.snoop_flits.size() == start)
      conclude($sformatf("%s: no snoop left in %0d cycles of traffic", name, waited));
    snoop = env.snoop_flits[$];

    sent_before = env.injected_sent + env.stale_sent;
    for (int entry = first_entry; entry < first_entry + count; entry++) begin
      flit = acknowledge_flit(snoop, opcode);
      flit[51:47] = 5'(entry);
      flit[52] = flit[52] ^ stale;
      if (opcode == SRSP_GRANT_ACK)
        flit[44:7] = '0;
      if (stale) begin
        env.stale.push_back(flit);
        env.release_stale(1, 0);
      end
      else
        env.inject_response(flit);
      if (code > 0) begin
        if (!expected_log[31])
          expected_log = {1'b1, 3'(code), flit[27:0]};
        errors_counted++;
      end
    end
    waited = 0;
    while (env.injected_sent + env.stale_sent < sent_before + count && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (waited == 1000)
      conclude($sformatf("%s: the flits were not sent in %0d cycles", name, waited));

    cycles(16);
    reg_expect(REG_ERROR_LOG, expected_log, $sformatf("ERROR_LOG after %s (flit %h)", name, flit));
    reg_expect(REG_ERROR_COUNT, errors_counted, {"ERROR_COUNT after ", name});
  endtask

  task past_tracker_clear(string when);
    env.traffic_on = 0;
    settle(8000);
    check_counters(when);
    clear_counters();
    errors_counted = 0;
    expected_log = 0;
    expect_errors("after CLEAR");
  endtask

  task ack_entry_case();
    env.traffic.sets_per_bank = 12;
    env.traffic.lines_per_set = 10;
    env.traffic.set_stride = 17;
    env.traffic.tag_base = 28000;
    env.traffic.unique_percent = 40;
    env.traffic.offer_percent = 70;
    env.traffic.core_limit = 4;
    env.traffic.upgrades = 1;
    channels_random(0);
    env.log_snoops = 1;
    clear_counters();

    // Plain acknowledges first, then one of each other kind
    env.traffic_on = 1;
    cycles(400);
    past_tracker("an acknowledge to entry 28", SRSP_ACK, 28, 1, 0, 5);
    past_tracker("acknowledges to entries 28 to 31", SRSP_ACK, 28, 4, 0, 5);
    past_tracker("a response with opcode 2 to entry 30", 2, 30, 1, 0, 2);
    past_tracker("a response with opcode 3 to entry 31", 3, 31, 1, 0, 2);
    past_tracker("a GrantAck to entry 29", SRSP_GRANT_ACK, 29, 1, 0, 3);
    past_tracker("an old acknowledge to entry 28", SRSP_ACK, 28, 1, 1, 0);
    past_tracker_clear("after acknowledges past the tracker");

    // Old acknowledges log nothing, then a reserved opcode comes first
    env.traffic_on = 1;
    cycles(200);
    past_tracker("old acknowledges to entries 29 to 31", SRSP_ACK, 29, 3, 1, 0);
    past_tracker("a response with opcode 3 to entry 29", 3, 29, 1, 0, 2);
    past_tracker("an acknowledge to entry 31", SRSP_ACK, 31, 1, 0, 5);
    past_tracker_clear("after a reserved opcode past the tracker");

    // A GrantAck comes first
    env.traffic_on = 1;
    cycles(200);
    past_tracker("a GrantAck to entry 30", SRSP_GRANT_ACK, 30, 1, 0, 3);
    past_tracker("an acknowledge to entry 29", SRSP_ACK, 29, 1, 0, 5);
    past_tracker_clear("after a GrantAck past the tracker");
    check_retry_list_empty();
  endtask

  // RUNS
  task start_run(longint limit);
    cycle_limit = limit;
    power_on();
    channels_at_once();
    env.log_snoops = 1;
  endtask

  task run(string test);
    case (test)
      "review2_upgrade": begin
        start_run(120000);
        upgrade_case();
      end
      "review2_own_pair": begin
        start_run(30000);
        own_pair_case();
      end
      "review2_install_race": begin
        start_run(60000);
        install_race_case();
      end
      "review2_waiter_move": begin
        start_run(40000);
        waiter_move_case();
        third_oldest_case();
        oldest_turn_case();
      end
      "review2_core_reset": begin
        start_run(60000);
        core_reset_case();
      end
      "review2_clear_reset": begin
        start_run(80000);
        clear_reset_case();
      end
      "ack_entry": begin
        start_run(60000);
        ack_entry_case();
      end
      // Sign-off's list of runs is full, so the register run goes on to the acknowledges past the tracker
      "axi": begin
        test_axi();
        ack_entry_case();
      end
      "review2": begin
        start_run(400000);
        own_pair_case();
        upgrade_case();
        install_race_case();
        waiter_move_case();
        third_oldest_case();
        oldest_turn_case();
        core_reset_case();
        clear_reset_case();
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
