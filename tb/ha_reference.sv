// Reference model of the filter, and the scoreboard of every request, snoop and acknowledge.
typedef class ha_core_pairs;

class ha_reference;
  // FILTER AS THE OUTCOME TABLE DEFINES IT
  int line_state[logic [LINE_BITS-1:0]];
  logic [PAIRS-1:0] line_vector[logic [LINE_BITS-1:0]];
  int set_lines[int];
  ha_request last_granted[logic [LINE_BITS-1:0]];
  longint entry_activity[int];                 // last snoop or Grant of each tracker entry
  longint entry_history[int][$];               // snoops and Grants of each tracker entry, with their lines
  logic [LINE_BITS-1:0] entry_history_lines[int][$];
  longint set_activity[int][$];                // snoops and Grants seen in each set, with their lines
  logic [LINE_BITS-1:0] set_activity_lines[int][$];

  // REQUESTS
  ha_request by_txn[int];
  ha_request arrivals[NUM_BANKS][$];
  ha_request parked[$];
  ha_request awaiting_grant_ack[$];
  ha_request grant_pending[$];
  bit grant_pending_unique[$];
  int grant_pending_key[$];
  longint grant_pending_cycle[$];

  // SNOOPS NOT YET TAKEN BY A GRANT, IN ARRIVAL ORDER
  ha_snoop records[$];

  ha_core_pairs cores;
  string early_round;          // a round that fitted but still waited for an acknowledge
  string hold_reason;

  // TRACE OF ONE LINE OR ENTRY (+trace_line, +trace_entry)
  logic [LINE_BITS-1:0] trace_line;
  bit tracing = 0;
  int trace_key = -1;

  // EPOCHS
  int period = 0;
  int epoch_now = 0;
  int epoch_before = 0;

  // COMPLETIONS SENT TO EACH CORE SINCE THE LAST CORE RESET
  int completions_to[CORES];

  // COUNTS
  int errors = 0;
  string first_error;
  int field_errors = 0;
  string first_field_error;
  int coherence_errors = 0;
  string first_coherence_error;
  longint cycle = 0;
  int requests_sent = 0;
  int comps = 0;
  int retries = 0;
  int grants = 0;
  int snoops = 0;
  int acks = 0;
  int grant_acks = 0;
  int strict_decisions = 0;
  int loose_decisions = 0;

  // LATENCY
  bit measuring = 0;
  longint worst_grant_latency = 0;
  longint worst_comp_latency = 0;
  longint entry_worst_grant[int];              // longest last acknowledge to Grant of each tracker entry
  int entry_rounds[int];
  longint worst_retry_wait = 0;                // longest Retry to Grant of one request
  string worst_retry_request;

  function new();
    period = 0;
    epoch_now = -1;
    epoch_before = -1;
    worst_grant_latency = -1;
    worst_comp_latency = -1;
  endfunction

  function void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors - field_errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Flit fields are counted apart, so that a design without a field still shows its other faults
  function void fail_field(string text);
    errors++;
    field_errors++;
    if (errors == 1)
      first_error = {"field: ", text};
    if (field_errors == 1)
      first_field_error = text;
    if (field_errors <= 5)
      $display("ERROR cycle %0d: field: %s", cycle, text);
  endfunction

  function void fail_coherence(string text);
    coherence_errors++;
    if (coherence_errors == 1)
      first_coherence_error = text;
    fail({"coherence: ", text});
  endfunction

  function void note(logic [LINE_BITS-1:0] line, string text);
    if (tracing && line == trace_line)
      $display("TRACE cycle %0d line %h state %0d vector %h: %s", cycle, line,
               line_state.exists(line) ? line_state[line] : 0, vector_of(line), text);
  endfunction

  // FILTER QUERIES
  function bit line_valid(logic [LINE_BITS-1:0] line);
    return line_state.exists(line);
  endfunction

  function logic [PAIRS-1:0] vector_of(logic [LINE_BITS-1:0] line);
    if (!line_vector.exists(line))
      return '0;
    return line_vector[line];
  endfunction

  function int lines_in_set(logic [LINE_BITS-1:0] line);
    int key;
    key = set_key(line);
    if (!set_lines.exists(key))
      return 0;
    return set_lines[key];
  endfunction

  // A vector bit stands for both cores of a pair, so every hit but ReadShared on a Shared line needs a round
  function void evaluate(ha_request request, output int outcome, output bit granted_unique);
    granted_unique = request.unique_request;
    if (line_valid(request.line)) begin
      if (request.unique_request)
        outcome = OUTCOME_UPGRADE;
      else if (line_state[request.line] == STATE_SHARED)
        outcome = OUTCOME_COMPLETE;
      else
        outcome = OUTCOME_DOWNGRADE;
    end
    else begin
      outcome = (lines_in_set(request.line) < WAYS) ? OUTCOME_COMPLETE : OUTCOME_EVICT;
    end
  endfunction

  // FILTER UPDATES
  function void install(logic [LINE_BITS-1:0] line, int state, logic [PAIRS-1:0] vector);
    if (!line_valid(line)) begin
      set_lines[set_key(line)] = lines_in_set(line) + 1;
      if (set_lines[set_key(line)] > WAYS)
        fail($sformatf("reference holds more than %0d lines in the set of line %h", WAYS, line));
    end
    line_state[line] = state;
    line_vector[line] = vector;
  endfunction

  function void remove(logic [LINE_BITS-1:0] line);
    if (!line_valid(line))
      return;
    line_state.delete(line);
    line_vector.delete(line);
    set_lines[set_key(line)] = lines_in_set(line) - 1;
  endfunction

  function void apply_complete(ha_request request, bit granted_unique);
    logic [PAIRS-1:0] own;
    own = PAIRS'(1) << request.pair;
    if (line_valid(request.line) && !request.unique_request)
      install(request.line, line_state[request.line], vector_of(request.line) | own);
    else
      install(request.line, granted_unique ? STATE_UNIQUE : STATE_SHARED, own);
  endfunction

  // Snoops and Grants of each set, so that a waiter's move to another entry can be recognised
  function void set_seen(logic [LINE_BITS-1:0] line);
    int key;
    key = set_key(line);
    set_activity[key].push_back(cycle);
    set_activity_lines[key].push_back(line);
    if (set_activity[key].size() > 24) begin
      void'(set_activity[key].pop_front());
      void'(set_activity_lines[key].pop_front());
    end
  endfunction

  function void entry_seen(int key, logic [LINE_BITS-1:0] line, longint at);
    entry_history[key].push_back(at);
    entry_history_lines[key].push_back(line);
    if (entry_history[key].size() > 64) begin
      void'(entry_history[key].pop_front());
      void'(entry_history_lines[key].pop_front());
    end
  endfunction

  // An entry that serves a waiter for another line of the set no longer holds this one; such a waiter may be ahead
  // on the list, or the entry may already have served one
  function bit set_busy_other(ha_request request);
    int key;
    key = request.bank * SETS + request.set;
    foreach (parked[i])
      if (parked[i].bank == request.bank && parked[i].set == request.set && parked[i].line != request.line
          && parked[i].sent_cycle < request.sent_cycle)
        return 1;
    if (!set_activity.exists(key))
      return 0;
    foreach (set_activity[key][i])
      if (set_activity_lines[key][i] != request.line && set_activity[key][i] > request.sent_cycle)
        return 1;
    return 0;
  endfunction

  // An entry whose list also holds waiters for lines of other sets moves to such a line when it serves one. The
  // entry that last worked on the line before the request arrived is taken as the one that the request waits on.
  function bit entry_moved(ha_request request);
    int holder;
    longint latest;
    holder = -1;
    latest = -1;
    for (int key = request.bank * ENTRY_SLOTS; key < request.bank * ENTRY_SLOTS + VICTIM_DEPTH; key++) begin
      if (!entry_history.exists(key))
        continue;
      foreach (entry_history[key][i]) begin
        if (entry_history[key][i] <= request.sent_cycle && entry_history[key][i] > latest
            && entry_history_lines[key][i] == request.line) begin
          holder = key;
          latest = entry_history[key][i];
        end
      end
    end
    if (holder < 0)
      return 0;
    foreach (entry_history[holder][i])
      if (entry_history[holder][i] > request.sent_cycle && entry_history_lines[holder][i] != request.line)
        return 1;
    return 0;
  endfunction

  // REQUESTS SENT
  function void request_sent(ha_request request);
    int key;
    key = request.core * 4096 + request.txn;
    if (by_txn.exists(key))
      $fatal(1, "testbench reused core %0d transaction %0d", request.core, request.txn);
    request.sent_cycle = cycle;
    request.epoch_period = period;
    by_txn[key] = request;
    arrivals[request.bank].push_back(request);
    requests_sent++;
    note(request.line, {"sent ", request.describe()});
  endfunction

  // COMPLETION CHANNEL
  // The simulator passes one bit of a wide flit unmasked into a bit argument, so such bits go through a local first
  function void completion(logic [63:0] flit);
    int key;
    int grant_key;
    ha_request request;
    bit granted;
    bit epoch;
    granted = (flit[20] == 1'b1);
    epoch = (flit[28] == 1'b1);
    key = int'(flit[7:2]) * 4096 + int'(flit[19:8]);
    grant_key = int'(flit[22:21]) * ENTRY_SLOTS + int'(flit[27:23]);
    if (flit[63:37] != 0)
      fail_field($sformatf("completion %h has reserved bits 63:37 set", flit));
    if (int'(flit[36:29]) != completions_to[flit[7:2]] % 256)
      fail_field({$sformatf("completion %h to core %0d carries number %0d in bits 36:29, ", flit, flit[7:2],
                            flit[36:29]),
                  $sformatf("%0d were sent to that core before it", completions_to[flit[7:2]])});
    completions_to[flit[7:2]]++;
    if (!by_txn.exists(key)) begin
      fail($sformatf("completion %h names core %0d transaction %0d, which has nothing outstanding", flit,
                     flit[7:2], flit[19:8]));
      return;
    end
    request = by_txn[key];
    if (flit[1:0] == CMP_GRANT && grant_key == trace_key)
      $display("TRACE cycle %0d entry %0d: Grant %h for %s", cycle, grant_key, flit, request.describe());
    note(request.line, $sformatf("completion opcode %0d unique %0d entry %0d for %s", flit[1:0], granted,
                                 flit[27:23], request.describe()));

    case (flit[1:0])
      CMP_COMP,
      CMP_RETRY: begin
        if (request.response_seen) begin
          fail($sformatf("second Comp or Retry for %s", request.describe()));
          return;
        end
        if (flit[1:0] == CMP_RETRY && granted)
          fail($sformatf("Retry with the Unique bit set for %s", request.describe()));
        request.response_seen = 1;
        request.response_retry = (flit[1:0] == CMP_RETRY);
        request.response_unique = granted;
        request.response_cycle = cycle;
        if (request.response_retry)
          retries++;
        else
          comps++;
        decide_bank(request.bank);
      end
      CMP_GRANT: begin
        grants++;
        if (!request.response_seen || !request.response_retry || request.status == REQUEST_GRANTED) begin
          fail($sformatf("Grant without an earlier Retry, or a second Grant, for %s", request.describe()));
          return;
        end
        if (grant_key / ENTRY_SLOTS != request.bank)
          fail($sformatf("Grant %h names bank %0d for %s", flit, grant_key / ENTRY_SLOTS, request.describe()));
        if (epoch_now < 0)
          epoch_now = epoch;
        else if (epoch != epoch_now)
          fail($sformatf("Grant %h carries epoch %0d, snoops since reset carried %0d", flit, epoch, epoch_now));
        foreach (awaiting_grant_ack[i])
          if (awaiting_grant_ack[i].grant_key == grant_key)
            fail($sformatf("Grant %h from an entry whose Grant to %s still waits for its GrantAck", flit,
                           awaiting_grant_ack[i].describe()));
        request.grant_key = grant_key;
        request.grant_epoch = epoch;
        if (!request.decided) begin
          grant_pending.push_back(request);
          grant_pending_unique.push_back(granted);
          grant_pending_key.push_back(grant_key);
          grant_pending_cycle.push_back(cycle);
          return;
        end
        grant(request, granted, cycle);
      end
      default: fail($sformatf("completion opcode 3 in %h", flit));
    endcase
  endfunction

  // DECISIONS IN ARRIVAL ORDER
  function void decide_bank(int bank);
    while (arrivals[bank].size() > 0 && arrivals[bank][0].response_seen) begin
      ha_request request;
      request = arrivals[bank].pop_front();
      decide(request);
      for (int i = 0; i < grant_pending.size(); i++) begin
        if (grant_pending[i] == request) begin
          grant(request, grant_pending_unique[i], grant_pending_cycle[i]);
          grant_pending.delete(i);
          grant_pending_unique.delete(i);
          grant_pending_key.delete(i);
          grant_pending_cycle.delete(i);
          break;
        end
      end
    end
  endfunction

  // A miss may join a live entry of its set without a snoop, as an eviction in flight or as the set's queue, and
  // the bench cannot tell which live entry is either
  function bit eviction_waits_in_set(ha_request request);
    foreach (parked[i]) begin
      if (parked[i].bank == request.bank && parked[i].set == request.set && parked[i].line != request.line)
        return 1;
    end
    foreach (records[i])
      if (records[i].key / ENTRY_SLOTS == request.bank && line_set(records[i].line) == request.set
          && records[i].line != request.line && records[i].invalidate)
        return 1;

    // The set's queue lasts until its entry closes after the GrantAck of its last Grant
    foreach (awaiting_grant_ack[i])
      if (awaiting_grant_ack[i].bank == request.bank && awaiting_grant_ack[i].set == request.set)
        return 1;
    foreach (last_granted[line])
      if (line_bank(line) == request.bank && line_set(line) == request.set
          && last_granted[line].grant_ack_cycle + 6 >= request.sent_cycle)
        return 1;
    return 0;
  endfunction

  function int parked_in_bank(int bank);
    int count;
    count = 0;
    foreach (parked[i])
      if (parked[i].bank == bank)
        count++;
    return count;
  endfunction

  function int pending_allocations(ha_request request);
    logic [LINE_BITS-1:0] counted[$];
    foreach (parked[i]) begin
      if (parked[i].bank == request.bank && parked[i].set == request.set && !line_valid(parked[i].line)) begin
        bit seen;
        seen = 0;
        foreach (counted[j])
          if (counted[j] == parked[i].line)
            seen = 1;
        if (!seen)
          counted.push_back(parked[i].line);
      end
    end
    return counted.size();
  endfunction

  // Whether a tracker entry held the line for the whole time between arrival and response (blocked), or may have
  // held it for part of that time (loose)
  function void line_hold(ha_request request, output bit blocked, output bit loose);
    ha_request granted;
    blocked = 0;
    loose = 0;
    hold_reason = "";

    foreach (parked[i]) begin
      if (parked[i].bank != request.bank || parked[i].line != request.line)
        continue;
      if (parked[i].wait_reason == WAIT_HEAD
          || (parked[i].wait_reason == WAIT_LINE && !set_busy_other(parked[i]) && !entry_moved(parked[i])))
      begin
        blocked = 1;
        hold_reason = {"waiter ", parked[i].describe()};
      end
      else
        loose = 1;
    end

    // A round first seen after the request arrived is its own or a later one's
    foreach (records[i]) begin
      if (records[i].key / ENTRY_SLOTS == request.bank && records[i].line == request.line
          && records[i].sent_cycle < request.sent_cycle) begin
        blocked = 1;
        hold_reason = $sformatf("snoop to pair %0d from entry %0d in cycle %0d", records[i].pair,
                                records[i].key % ENTRY_SLOTS, records[i].sent_cycle);
      end
    end

    // The entry keeps the line until the GrantAck of its Grant arrives
    // and, with waiters for other lines, until its next waiter is looked up, which shows as its next snoop or Grant
    if (last_granted.exists(request.line)) begin
      granted = last_granted[request.line];
      if (granted.grant_ack_cycle < 0 || granted.grant_ack_cycle >= request.response_cycle) begin
        blocked = 1;
        hold_reason = {"GrantAck of ", granted.describe()};
      end
      else if (granted.grant_ack_cycle + 6 >= request.sent_cycle)
        loose = 1;
      else if (!entry_activity.exists(granted.grant_key) || entry_activity[granted.grant_key] <= granted.grant_cycle
               || entry_activity[granted.grant_key] >= request.sent_cycle)
        loose = 1;
    end
  endfunction

  function void decide(ha_request request);
    bit blocked;
    bit loose;
    int outcome;
    bit granted_unique;

    request.decided = 1;
    if (request.epoch_period != period)
      return;

    line_hold(request, blocked, loose);
    evaluate(request, outcome, granted_unique);

    // A victim not yet named may be this line, and pending installs may fill the set
    if (line_valid(request.line) && eviction_waits_in_set(request))
      loose = 1;
    if (!line_valid(request.line) && outcome == OUTCOME_COMPLETE
        && lines_in_set(request.line) + pending_allocations(request) >= WAYS)
      loose = 1;

    if (blocked) begin
      strict_decisions++;
      if (!request.response_retry) begin
        fail($sformatf("Comp for %s while a tracker entry holds its line (%s)", request.describe(), hold_reason));
        apply_complete(request, request.response_unique);
        finish(request);
        return;
      end
      park(request, WAIT_LINE);
      return;
    end

    if (loose)
      loose_decisions++;
    else
      strict_decisions++;

    if (outcome == OUTCOME_COMPLETE) begin
      if (!request.response_retry) begin
        if (request.response_unique != granted_unique)
          fail($sformatf("Comp %s for %s, the outcome table gives %s", request.response_unique ? "Unique" : "Shared",
                         request.describe(), granted_unique ? "Unique" : "Shared"));
        check_holders_before(request, OUTCOME_COMPLETE, '0);
        apply_complete(request, request.response_unique);
        if (measuring && request.response_cycle - request.sent_cycle > worst_comp_latency)
          worst_comp_latency = request.response_cycle - request.sent_cycle;
        finish(request);
        return;
      end
      if (!loose)
        fail($sformatf("Retry for %s, the outcome table gives Comp", request.describe()));
      park(request, WAIT_LOOSE);
      return;
    end

    if (!request.response_retry) begin
      fail($sformatf("Comp for %s, the outcome table gives Retry (outcome %0d)", request.describe(), outcome));
      apply_complete(request, request.response_unique);
      finish(request);
      return;
    end
    if (loose || parked_in_bank(request.bank) >= 20)
      park(request, WAIT_LOOSE);
    else if (outcome == OUTCOME_EVICT && eviction_waits_in_set(request))
      park(request, WAIT_SET);
    else
      park(request, WAIT_HEAD);
  endfunction

  function void park(ha_request request, int reason);
    note(request.line, $sformatf("parked %s for reason %0d", request.describe(), reason));
    request.status = REQUEST_RETRIED;
    request.wait_reason = reason;
    parked.push_back(request);
  endfunction

  function void finish(ha_request request);
    request.status = (request.response_retry) ? REQUEST_GRANTED : REQUEST_COMPLETED;
    by_txn.delete(request.core * 4096 + request.txn);
  endfunction

  // GRANTS
  function void grant(ha_request request, bit granted, longint at);
    if (request.epoch_period != period)
      return;

    // A request that joined behind an earlier one for its line is granted after it
    foreach (parked[i]) begin
      if (parked[i] != request && parked[i].bank == request.bank && parked[i].line == request.line
          && parked[i].sent_cycle < request.sent_cycle && request.wait_reason == WAIT_LINE
          && (parked[i].wait_reason == WAIT_HEAD || parked[i].wait_reason == WAIT_LINE)
          && !set_busy_other(parked[i]) && !entry_moved(parked[i]))
        fail($sformatf("Grant to %s passes the earlier waiter %s", request.describe(), parked[i].describe()));
    end

    take_install(request, at);
    if (granted != request.expected_unique)
      fail($sformatf("Grant %s to %s, the filter gives %s", granted ? "Unique" : "Shared", request.describe(),
                     request.expected_unique ? "Unique" : "Shared"));

    request.grant_cycle = at;
    if (measuring && at - request.response_cycle > worst_retry_wait) begin
      worst_retry_wait = at - request.response_cycle;
      worst_retry_request = request.describe();
    end
    foreach (parked[i]) begin
      if (parked[i] == request) begin
        parked.delete(i);
        break;
      end
    end
    last_granted[request.line] = request;
    entry_activity[request.grant_key] = at;
    entry_seen(request.grant_key, request.line, at);
    awaiting_grant_ack.push_back(request);
    set_seen(request.line);
    finish(request);
  endfunction

  // The filter write of a waiter: its snoop round, sent by the entry that sends the Grant, must be complete, and the
  // new state is what the outcome table gives
  function void take_install(ha_request request, longint at);
    int outcome;
    bit expected_unique;
    logic [LINE_BITS-1:0] victim;
    longint last_ack;
    logic [PAIRS-1:0] own;
    bit taken;

    own = PAIRS'(1) << request.pair;
    evaluate(request, outcome, expected_unique);
    last_ack = -1;
    victim = '0;
    early_round = "";
    case (outcome)
      OUTCOME_DOWNGRADE: taken = take_round(request.grant_key, request.line, 0, vector_of(request.line), request.core,
                                            at, last_ack);
      OUTCOME_UPGRADE: taken = take_round(request.grant_key, request.line, 1, vector_of(request.line), request.core,
                                          at, last_ack);
      OUTCOME_EVICT: taken = take_eviction(request, at, victim, last_ack);
      default: taken = 1;
    endcase
    if (!taken && early_round != "")
      fail($sformatf("Grant to %s before the last acknowledge of the round of %s", request.describe(), early_round));
    else if (!taken)
      fail($sformatf("Grant to %s from entry %0d without a complete %s round (filter vector %h)", request.describe(),
                     request.grant_key % ENTRY_SLOTS,
                     outcome == OUTCOME_EVICT ? "eviction" : snoop_name(outcome == OUTCOME_UPGRADE),
                     vector_of(request.line)));

    check_holders_before(request, outcome, victim);
    case (outcome)
      OUTCOME_DOWNGRADE: install(request.line, STATE_SHARED, vector_of(request.line) | own);
      OUTCOME_UPGRADE: install(request.line, STATE_UNIQUE, own);
      OUTCOME_EVICT: begin
        remove(victim);
        install(request.line, request.unique_request ? STATE_UNIQUE : STATE_SHARED, own);
      end
      default: apply_complete(request, expected_unique);
    endcase
    note(request.line, $sformatf("installed for %s, outcome %0d", request.describe(), outcome));

    if (measuring && last_ack >= 0 && at - last_ack > worst_grant_latency)
      worst_grant_latency = at - last_ack;
    if (measuring && last_ack >= 0) begin
      if (!entry_rounds.exists(request.grant_key)) begin
        entry_rounds[request.grant_key] = 0;
        entry_worst_grant[request.grant_key] = 0;
      end
      entry_rounds[request.grant_key]++;
      if (at - last_ack > entry_worst_grant[request.grant_key])
        entry_worst_grant[request.grant_key] = at - last_ack;
    end
    request.expected_unique = expected_unique;
  endfunction

  // Takes the oldest run of one entry's snoops for one line, if it covers exactly the expected pairs in increasing
  // order and every acknowledge arrived before the Grant. The snoop to the requester's own pair names it exempt;
  // an eviction passes -1 and exempts nobody.
  function bit take_round(int key, logic [LINE_BITS-1:0] line, bit invalidate, logic [PAIRS-1:0] expected,
                          int requester, longint at, output longint last_ack);
    int run[$];
    logic [PAIRS-1:0] covered;
    int previous;
    bit started;
    bit fits;
    bit unacked;
    longint latest;

    last_ack = -1;
    started = 0;
    fits = 1;
    covered = '0;
    foreach (records[i]) begin
      if (records[i].key != key || (!started && records[i].line != line))
        continue;
      if (covered == expected)
        break;
      started = 1;
      if (records[i].line != line || records[i].invalidate != invalidate || !expected[records[i].pair]
          || covered[records[i].pair]) begin
        fits = 0;
        break;
      end
      covered[records[i].pair] = 1;
      run.push_back(i);
    end
    if (!started || !fits || covered != expected || expected == 0)
      return 0;

    unacked = 0;
    foreach (run[j])
      if (!records[run[j]].acked || records[run[j]].ack_cycle >= at)
        unacked = 1;
    if (unacked) begin
      early_round = $sformatf("entry %0d of bank %0d for line %h", key % ENTRY_SLOTS, key / ENTRY_SLOTS, line);
      return 0;
    end

    previous = -1;
    latest = -1;
    foreach (run[j]) begin
      ha_snoop taken;
      taken = records[run[j]];
      if (taken.pair <= previous)
        fail($sformatf("snoops of entry %0d of bank %0d for line %h leave out of pair order (%0d after %0d)",
                       key % ENTRY_SLOTS, key / ENTRY_SLOTS, line, taken.pair, previous));
      if (requester >= 0 && taken.pair == requester / 2 && (!taken.exempt || taken.exempt_core != requester))
        fail_field({$sformatf("%s to the requester's own pair %0d for line %h has exempt bit %0d and core %0d, ",
                              snoop_name(taken.invalidate), taken.pair, line, taken.exempt, taken.exempt_core),
                    $sformatf("the requester is core %0d", requester)});
      if ((requester < 0 || taken.pair != requester / 2) && taken.exempt)
        fail_field($sformatf("%s to pair %0d for line %h names core %0d exempt, the round's requester is %s",
                             snoop_name(taken.invalidate), taken.pair, line, taken.exempt_core,
                             requester < 0 ? "an eviction's, which exempts nobody" : $sformatf("core %0d", requester)));
      if (taken.ack_cycle > latest)
        latest = taken.ack_cycle;
      previous = taken.pair;
    end
    for (int j = run.size() - 1; j >= 0; j--)
      records.delete(run[j]);
    last_ack = latest;
    return 1;
  endfunction

  function bit take_eviction(ha_request request, longint at, output logic [LINE_BITS-1:0] victim,
                             output longint last_ack);
    logic [LINE_BITS-1:0] candidates[$];
    victim = '0;
    last_ack = -1;
    foreach (records[i]) begin
      bit seen;
      if (records[i].key != request.grant_key || line_set(records[i].line) != request.set || !records[i].invalidate
          || !line_valid(records[i].line))
        continue;
      seen = 0;
      foreach (candidates[j])
        if (candidates[j] == records[i].line)
          seen = 1;
      if (!seen)
        candidates.push_back(records[i].line);
    end
    foreach (candidates[i]) begin
      if (take_round(request.grant_key, candidates[i], 1, vector_of(candidates[i]), -1, at, last_ack)) begin
        victim = candidates[i];
        return 1;
      end
    end
    return 0;
  endfunction

  // Cores that the reference drops from a line must hold nothing at the moment of the Grant or Comp
  function void check_holders_before(ha_request request, int outcome, logic [LINE_BITS-1:0] victim);
    logic [PAIRS-1:0] own;
    logic [PAIRS-1:0] holders;
    logic [CORES-1:0] other_cores;
    if (cores == null)
      return;
    own = PAIRS'(1) << request.pair;
    holders = cores.holders(request.line);
    other_cores = cores.holder_cores(request.line) & ~(CORES'(1) << request.core);
    if (request.unique_request && other_cores != 0)
      fail_coherence($sformatf("Unique given to %s while cores %h still hold the line", request.describe(),
                               other_cores));
    if (!request.unique_request && cores.unique_holder(request.line, request.core) >= 0)
      fail_coherence($sformatf("Shared given to %s while core %0d holds the line Unique", request.describe(),
                               cores.unique_holder(request.line, request.core)));
    if ((holders & ~vector_of(request.line) & ~own) != 0)
      fail_coherence($sformatf("pairs %h hold line %h but the filter lists only %h", holders, request.line,
                               vector_of(request.line)));
    if (outcome == OUTCOME_EVICT && cores.holders(victim) != 0)
      fail_coherence($sformatf("victim %h evicted while pairs %h still hold it", victim, cores.holders(victim)));
  endfunction

  // SNOOP CHANNEL
  function void snoop(logic [95:0] flit);
    int pair;
    logic [LINE_BITS-1:0] line;
    int bank;
    int key;
    bit pending;
    bit invalidate;
    bit epoch;
    ha_snoop record;

    pair = int'(flit[6:2]);
    line = flit[44:7];
    bank = int'(flit[46:45]);
    invalidate = (flit[1:0] == SNP_INVALIDATE);
    epoch = (flit[52] == 1'b1);
    key = bank * ENTRY_SLOTS + int'(flit[51:47]);
    snoops++;
    note(line, $sformatf("snoop %s to pair %0d from entry %0d", snoop_name(invalidate), pair,
                         flit[51:47]));
    if (key == trace_key)
      $display("TRACE cycle %0d entry %0d: snoop %h", cycle, key, flit);

    if (flit[95:76] != 0)
      fail_field($sformatf("snoop %h has reserved bits 95:76 set", flit));
    for (int core = 2 * pair; core < 2 * pair + 2; core++)
      if (snoop_count(flit, core) != completions_to[core] % 256)
        fail_field({$sformatf("snoop %h to pair %0d carries count %0d for core %0d in bits %0d:%0d, ", flit, pair,
                              snoop_count(flit, core), core, SNOOP_COUNT_LSB + 8 * (core % 2) + 7,
                              SNOOP_COUNT_LSB + 8 * (core % 2)),
                    $sformatf("%0d completions were sent to that core before it", completions_to[core])});
    if (flit[SNOOP_EXEMPT_BIT] == 1'b0 && flit[59:54] != 0)
      fail_field($sformatf("snoop %h names exempt core %0d without the exempt bit", flit, flit[59:54]));
    if (flit[SNOOP_EXEMPT_BIT] == 1'b1 && int'(flit[59:55]) != pair)
      fail_field($sformatf("snoop %h to pair %0d names exempt core %0d of another pair", flit, pair, flit[59:54]));
    if (flit[1] != 0)
      fail($sformatf("snoop %h has a reserved opcode", flit));
    if (bank != line_bank(line))
      fail($sformatf("snoop %h names bank %0d for line %h of bank %0d", flit, bank, line, line_bank(line)));
    if (int'(flit[51:47]) >= VICTIM_DEPTH)
      fail($sformatf("snoop %h names tracker entry %0d, the bank has %0d", flit, flit[51:47], VICTIM_DEPTH));

    if (epoch_now < 0) begin
      epoch_now = epoch;
      if (epoch_before >= 0 && epoch_now == epoch_before)
        fail($sformatf("snoop epoch %0d did not change at the core reset", epoch_now));
    end
    else if (epoch != epoch_now)
      fail($sformatf("snoop %h carries epoch %0d, earlier flits since reset carried %0d", flit, epoch, epoch_now));

    pending = 0;
    foreach (parked[i])
      if (parked[i].bank == bank && parked[i].line == line && parked[i].pair == pair)
        pending = 1;
    for (int i = 0; i < arrivals[bank].size(); i++)
      if (arrivals[bank][i].line == line && arrivals[bank][i].pair == pair)
        pending = 1;
    if (!vector_of(line)[pair] && !pending)
      fail($sformatf("snoop %h to pair %0d, which the filter does not list for line %h (vector %h)", flit, pair,
                     line, vector_of(line)));
    if (!invalidate && line_valid(line) && line_state[line] != STATE_UNIQUE && !pending)
      fail($sformatf("SnpShared %h for line %h, which the filter holds Shared", flit, line));

    foreach (awaiting_grant_ack[i])
      if (awaiting_grant_ack[i].grant_key == key)
        fail($sformatf("snoop %h from an entry whose Grant to %s still waits for its GrantAck", flit,
                       awaiting_grant_ack[i].describe()));

    // No snoop may pass a Grant: the entry holds the line until the GrantAck
    if (last_granted.exists(line) && last_granted[line].pair == pair && last_granted[line].grant_ack_cycle < 0)
      fail($sformatf("snoop %h reaches pair %0d before the GrantAck of its Grant for line %h", flit, pair, line));

    foreach (records[i])
      if (records[i].key == key && !records[i].acked && records[i].pair == pair)
        fail($sformatf("second snoop outstanding to pair %0d from entry %0d of bank %0d", pair, flit[51:47], bank));

    set_seen(line);
    entry_activity[key] = cycle;
    entry_seen(key, line, cycle);
    record = new(key, pair, line, invalidate, cycle);
    record.exempt = (flit[SNOOP_EXEMPT_BIT] == 1'b1);
    record.exempt_core = int'(flit[59:54]);
    records.push_back(record);
  endfunction

  // SNOOP RESPONSE CHANNEL, CURRENT EPOCH ONLY
  function void acknowledge(logic [63:0] flit);
    int key;
    key = int'(flit[46:45]) * ENTRY_SLOTS + int'(flit[51:47]);
    acks++;
    note(flit[44:7], $sformatf("acknowledge from pair %0d to entry %0d", flit[6:2], flit[51:47]));
    if (key == trace_key)
      $display("TRACE cycle %0d entry %0d: acknowledge %h", cycle, key, flit);
    foreach (records[i]) begin
      if (records[i].key == key && !records[i].acked && records[i].pair == int'(flit[6:2])
          && records[i].line == flit[44:7]) begin
        records[i].acked = 1;
        records[i].ack_cycle = cycle;
        return;
      end
    end
    fail($sformatf("acknowledge %h matches no snoop that the scoreboard holds", flit));
  endfunction

  function void grant_ack(logic [63:0] flit);
    int key;
    key = int'(flit[46:45]) * ENTRY_SLOTS + int'(flit[51:47]);
    grant_acks++;
    foreach (awaiting_grant_ack[i]) begin
      if (awaiting_grant_ack[i].grant_key == key && awaiting_grant_ack[i].pair == int'(flit[6:2])) begin
        note(awaiting_grant_ack[i].line, {"GrantAck for ", awaiting_grant_ack[i].describe()});
        awaiting_grant_ack[i].grant_ack_cycle = cycle;
        awaiting_grant_ack.delete(i);
        return;
      end
    end
    $fatal(1, "testbench sent GrantAck %h for no Grant", flit);
  endfunction

  // CORE RESET
  function void core_reset();
    line_state.delete();
    line_vector.delete();
    set_lines.delete();
    last_granted.delete();
    entry_activity.delete();
    entry_history.delete();
    entry_history_lines.delete();
    set_activity.delete();
    set_activity_lines.delete();
    by_txn.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      arrivals[bank].delete();
    parked.delete();
    awaiting_grant_ack.delete();
    grant_pending.delete();
    grant_pending_unique.delete();
    grant_pending_key.delete();
    grant_pending_cycle.delete();
    records.delete();
    foreach (completions_to[core])
      completions_to[core] = 0;
    period++;
    if (epoch_now >= 0)
      epoch_before = epoch_now;
    epoch_now = -1;
  endfunction

  // END OF RUN
  function int outstanding();
    return by_txn.num();
  endfunction

  function int unconsumed_snoops();
    return records.size();
  endfunction

  function void final_check();
    if (by_txn.num() != 0) begin
      foreach (by_txn[key]) begin
        fail($sformatf("%s never finished (status %0d)", by_txn[key].describe(), by_txn[key].status));
        break;
      end
    end
    if (records.size() != 0)
      fail($sformatf("%0d snoops served no Grant, first to pair %0d for line %h from entry %0d of bank %0d",
                     records.size(), records[0].pair, records[0].line, records[0].key % ENTRY_SLOTS,
                     records[0].key / ENTRY_SLOTS));
  endfunction
endclass
