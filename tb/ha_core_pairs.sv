// The 32 core pairs with their caches, outstanding requests, held snoops and responses.
class ha_core_pairs;
  typedef struct {
    logic [63:0] flit;
    longint due;
  } response_t;

  int cache[PAIRS][logic [LINE_BITS-1:0]];
  ha_request outstanding[PAIRS][logic [LINE_BITS-1:0]];
  ha_request by_txn[int];
  logic [95:0] held_snoops[PAIRS][logic [LINE_BITS-1:0]][$];
  response_t responses[$];
  int outstanding_count[PAIRS];

  int ack_delay_min = 0;
  int ack_delay_max = 0;
  int reserved_acks = 0;             // acknowledges still to send with a reserved opcode
  bit hold_acks = 0;
  bit held_lines[logic [LINE_BITS-1:0]];   // acknowledges for these lines wait until the line is let go
  int held_count = 0;                // snoops held until the first response
  int retried_snoops = 0;            // snoops applied while the pair's own request waited after Retry
  ha_reference scoreboard;

  function new(ha_reference scoreboard);
    this.scoreboard = scoreboard;
    ack_delay_min = 0;
    ack_delay_max = 0;
    restart();
  endfunction

  function void restart();
    for (int pair = 0; pair < PAIRS; pair++) begin
      cache[pair].delete();
      outstanding[pair].delete();
      held_snoops[pair].delete();
      outstanding_count[pair] = 0;
    end
    by_txn.delete();
    responses.delete();
    hold_acks = 0;
    held_lines.delete();
  endfunction

  // QUERIES
  function int state(int pair, logic [LINE_BITS-1:0] line);
    if (!cache[pair].exists(line))
      return CACHE_INVALID;
    return cache[pair][line];
  endfunction

  function logic [PAIRS-1:0] holders(logic [LINE_BITS-1:0] line);
    logic [PAIRS-1:0] vector;
    vector = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      vector[pair] = cache[pair].exists(line);
    return vector;
  endfunction

  function int unique_holder(logic [LINE_BITS-1:0] line, int except);
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair != except && state(pair, line) == CACHE_UNIQUE)
        return pair;
    return -1;
  endfunction

  function bit busy(int pair, logic [LINE_BITS-1:0] line);
    return outstanding[pair].exists(line);
  endfunction

  function bit may_request(int pair, logic [LINE_BITS-1:0] line, bit unique_request, bit upgrades);
    if (busy(pair, line))
      return 0;
    if (state(pair, line) == CACHE_INVALID)
      return 1;
    return unique_request && upgrades && state(pair, line) == CACHE_SHARED;
  endfunction

  function void sent(ha_request request);
    outstanding[request.pair][request.line] = request;
    outstanding_count[request.pair]++;
    by_txn[request.core * 4096 + request.txn] = request;
  endfunction

  // COMPLETIONS
  function void take_completion(logic [63:0] flit, longint cycle);
    int key;
    ha_request request;
    key = int'(flit[7:2]) * 4096 + int'(flit[19:8]);
    if (!by_txn.exists(key)) begin
      scoreboard.fail($sformatf("core %0d took completion %h with no request outstanding", flit[7:2], flit));
      return;
    end
    request = by_txn[key];

    case (flit[1:0])
      CMP_RETRY: begin
        request.core_retried = 1;
        release_held(request, cycle);
      end
      CMP_COMP: begin
        install(request.pair, request.line, flit[20] ? CACHE_UNIQUE : CACHE_SHARED);
        done(request);
        release_held(request, cycle);
      end
      default: begin
        response_t grant_ack;
        install(request.pair, request.line, flit[20] ? CACHE_UNIQUE : CACHE_SHARED);
        done(request);
        grant_ack.flit = '0;
        grant_ack.flit[1:0] = SRSP_GRANT_ACK;
        grant_ack.flit[6:2] = 5'(request.pair);
        grant_ack.flit[52:45] = {flit[28], flit[27:23], flit[22:21]};
        grant_ack.due = cycle + ack_delay_min + $urandom_range(ack_delay_max - ack_delay_min);
        responses.push_back(grant_ack);
      end
    endcase
  endfunction

  function void done(ha_request request);
    outstanding[request.pair].delete(request.line);
    outstanding_count[request.pair]--;
    by_txn.delete(request.core * 4096 + request.txn);
  endfunction

  function void release_held(ha_request request, longint cycle);
    if (!held_snoops[request.pair].exists(request.line))
      return;
    while (held_snoops[request.pair][request.line].size() > 0)
      apply(held_snoops[request.pair][request.line].pop_front(), cycle);
    held_snoops[request.pair].delete(request.line);
  endfunction

  function void install(int pair, logic [LINE_BITS-1:0] line, int granted);
    for (int other = 0; other < PAIRS; other++) begin
      if (other == pair || state(other, line) == CACHE_INVALID)
        continue;
      if (granted == CACHE_UNIQUE)
        scoreboard.fail($sformatf("pair %0d installs line %h Unique while pair %0d holds it", pair, line, other));
      else if (state(other, line) == CACHE_UNIQUE)
        scoreboard.fail($sformatf("pair %0d installs line %h Shared while pair %0d holds it Unique", pair, line,
                                  other));
    end
    cache[pair][line] = granted;
  endfunction

  // SNOOPS
  // A pair holds snoops for a line it has asked for until the first response; after a Retry it applies them at once
  function void take_snoop(logic [95:0] flit, longint cycle);
    int pair;
    logic [LINE_BITS-1:0] line;
    pair = int'(flit[6:2]);
    line = flit[44:7];
    if (busy(pair, line) && !outstanding[pair][line].core_retried) begin
      held_snoops[pair][line].push_back(flit);
      held_count++;
      return;
    end
    if (busy(pair, line))
      retried_snoops++;
    apply(flit, cycle);
  endfunction

  function void apply(logic [95:0] flit, longint cycle);
    int pair;
    logic [LINE_BITS-1:0] line;
    response_t ack;
    pair = int'(flit[6:2]);
    line = flit[44:7];
    if (flit[1:0] == SNP_INVALIDATE)
      cache[pair].delete(line);
    else if (state(pair, line) == CACHE_UNIQUE)
      cache[pair][line] = CACHE_SHARED;
    ack.flit = acknowledge_flit(flit, reserved_acks > 0 ? 2 + reserved_acks % 2 : 0);
    if (reserved_acks > 0)
      reserved_acks--;
    ack.due = cycle + ack_delay_min + $urandom_range(ack_delay_max - ack_delay_min);
    responses.push_back(ack);
  endfunction

  function bit next_response(longint cycle, output logic [63:0] flit);
    flit = '0;
    if (hold_acks)
      return 0;
    foreach (responses[i]) begin
      if (responses[i].flit[1:0] != SRSP_GRANT_ACK && held_lines.exists(responses[i].flit[44:7]))
        continue;
      if (responses[i].due <= cycle) begin
        flit = responses[i].flit;
        responses.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Acknowledges and GrantAcks not yet sent, and snoops still held; a core reset turns them stale
  function void unsent_responses(ref logic [63:0] stale[$]);
    foreach (responses[i])
      stale.push_back(responses[i].flit);
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [95:0] held[logic [LINE_BITS-1:0]][$];
      held = held_snoops[pair];
      foreach (held[line])
        for (int i = 0; i < held[line].size(); i++)
          stale.push_back(acknowledge_flit(held[line][i], 0));
    end
  endfunction

  function int requests_outstanding();
    int count;
    count = 0;
    foreach (outstanding_count[pair])
      count += outstanding_count[pair];
    return count;
  endfunction
endclass
