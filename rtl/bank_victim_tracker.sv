// Victim tracker: one entry for each line under snoops, matched in flops, with its masks, counts and list tail.
module bank_victim_tracker
  import soapstone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // MATCH IN CYCLE 3
  input  logic [SET_BITS-1:0]   probe_set,
  input  logic [TAG_BITS-1:0]   probe_tag,
  input  logic                  probe_exclude,        // a replay never matches its own entry
  input  logic [ENTRY_BITS-1:0] probe_source,
  output logic                  line_match,
  output logic [ENTRY_BITS-1:0] line_entry,
  output logic                  set_match,
  output logic [ENTRY_BITS-1:0] set_entry,
  output logic [WAYS-1:0]       held_ways,
  output logic                  queue_match,          // the set's queue, when the probe is not its own replay
  output logic [ENTRY_BITS-1:0] queue_entry,
  output logic                  other_valid,          // lowest-numbered other entry of the set
  output logic [ENTRY_BITS-1:0] other_entry,
  output logic                  own_same_set,         // a replay's own entry is in the probed set

  // FREE ENTRY IN CYCLE 4
  input  logic                  reserve_valid,        // taken by the operation in cycle 5
  input  logic [ENTRY_BITS-1:0] reserve_entry,
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,

  // OLDEST ENTRY IN CYCLE 5
  input  logic                  oldest_exclude,
  input  logic [ENTRY_BITS-1:0] oldest_source,
  output logic [ENTRY_BITS-1:0] oldest_entry,

  // UPDATES FROM CYCLE 5
  input  logic                  create_valid,
  input  logic                  create_new,           // a free entry; else a new round of a listed one
  input  logic [ENTRY_BITS-1:0] create_entry,
  input  logic [SET_BITS-1:0]   create_set,
  input  logic [TAG_BITS-1:0]   create_tag,
  input  logic [2:0]            create_way,
  input  logic                  create_invalidate,
  input  logic                  create_evict,
  input  logic [CORE_BITS-1:0]  create_core,          // the requester, exempt in the snoop to its own pair
  input  logic [PAIRS-1:0]      create_mask,
  input  logic                  create_sent,          // its first snoop left in the same cycle
  input  logic [INDEX_BITS-1:0] create_tail,          // also the waiter granted next, at a create or grant
  input  logic                  join_valid,
  input  logic [ENTRY_BITS-1:0] join_entry,
  input  logic [INDEX_BITS-1:0] join_tail,
  input  logic                  close_valid,
  input  logic [ENTRY_BITS-1:0] close_entry,
  input  logic                  finish_valid,
  input  logic [ENTRY_BITS-1:0] finish_entry,
  input  logic [TAG_BITS-1:0]   finish_tag,
  input  logic                  grant_valid,          // a replay granted on the line in create_set and finish_tag
  input  logic [ENTRY_BITS-1:0] grant_entry,
  input  logic                  stay_in_set,          // a create or grant of a replay stays in its entry's set
  input  logic                  queue_valid,          // a replayed waiter moved here, so the entry queues its set
  input  logic [ENTRY_BITS-1:0] queue_target,
  input  logic                  queue_leave,          // the replay's own entry stops queueing its set
  input  logic [ENTRY_BITS-1:0] queue_source,

  // ACKNOWLEDGES AND GRANTACKS
  input  logic                  ack_valid,
  input  logic                  ack_grant,
  input  logic [ENTRY_BITS-1:0] ack_entry,

  // FOLLOW TOKENS
  output logic                  follow_valid,         // registered pick of an entry whose GrantAck is in
  output logic [ENTRY_BITS-1:0] follow_entry,
  input  logic                  follow_take,

  // INSTALL START
  input  logic                  install_allow,
  output logic                  install_ready,        // an entry waits for its install
  output logic                  install_start,
  output logic [ENTRY_BITS-1:0] install_entry,

  // SNOOPS FROM THE SENDER
  input  logic                  send_valid,
  input  logic [ENTRY_BITS-1:0] send_entry,
  input  logic [PAIR_BITS-1:0]  send_pair,

  // ENTRY FIELDS
  output logic [SET_BITS-1:0]   entry_set [VICTIM_DEPTH],
  output logic [TAG_BITS-1:0]   entry_tag [VICTIM_DEPTH],
  output logic [2:0]            entry_way [VICTIM_DEPTH],
  output logic                  entry_invalidate [VICTIM_DEPTH],
  output logic [VICTIM_DEPTH-1:0] entry_exempt,      // the round exempts its requester
  output logic [CORE_BITS-1:0]  entry_core [VICTIM_DEPTH],
  output logic [INDEX_BITS-1:0] entry_tail [VICTIM_DEPTH],
  output logic [INDEX_BITS-1:0] entry_granted [VICTIM_DEPTH],
  output logic [PAIRS-1:0]      entry_mask [VICTIM_DEPTH],
  output logic [VICTIM_DEPTH-1:0] entry_sending,     // masks are only meaningful here
  output logic [VICTIM_DEPTH-1:0] entry_valid
);

  localparam int DEPTH = VICTIM_DEPTH;

  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      in_round;              // snoops or install still to do
  logic [DEPTH-1:0]      installing;
  logic [DEPTH-1:0]      evict;                 // misses in the set join until the install queues its words
  logic [DEPTH-1:0]      queue;                 // lookups of the set that do not complete join here
  logic [DEPTH-1:0]      granting;              // a Grant is out and its GrantAck is not yet in
  logic [DEPTH-1:0]      following;             // the GrantAck is in and the follow token not yet sent
  logic [5:0]            count [DEPTH];         // snoops sent and not acknowledged
  logic [ENTRY_BITS-1:0] rank [DEPTH];          // valid entries made before this one
  logic [5:0]            valid_count;

  // DECODED COMMANDS
  logic [DEPTH-1:0] create_hit;
  logic [DEPTH-1:0] join_hit;
  logic [DEPTH-1:0] close_hit;
  logic [DEPTH-1:0] finish_hit;
  logic [DEPTH-1:0] grant_hit;
  logic [DEPTH-1:0] ack_hit;
  logic [DEPTH-1:0] grant_ack_hit;
  logic [DEPTH-1:0] take_hit;
  logic [DEPTH-1:0] send_hit;
  logic [DEPTH-1:0] start_hit;
  logic [DEPTH-1:0] queue_hit;
  logic [DEPTH-1:0] leave_hit;
  logic [DEPTH-1:0] excluded;

  for (genvar i = 0; i < DEPTH; i++) begin : g_decode
    assign create_hit[i] = create_valid && (create_entry == ENTRY_BITS'(i));
    assign join_hit[i] = join_valid && (join_entry == ENTRY_BITS'(i));
    assign close_hit[i] = close_valid && (close_entry == ENTRY_BITS'(i));
    assign finish_hit[i] = finish_valid && (finish_entry == ENTRY_BITS'(i));
    assign grant_hit[i] = grant_valid && (grant_entry == ENTRY_BITS'(i));
    assign ack_hit[i] = ack_valid && !ack_grant && (ack_entry == ENTRY_BITS'(i));
    assign grant_ack_hit[i] = ack_valid && ack_grant && (ack_entry == ENTRY_BITS'(i));
    assign take_hit[i] = follow_take && (follow_entry == ENTRY_BITS'(i));
    assign send_hit[i] = send_valid && (send_entry == ENTRY_BITS'(i));
    assign start_hit[i] = install_start && (install_entry == ENTRY_BITS'(i));
    assign queue_hit[i] = queue_valid && (queue_target == ENTRY_BITS'(i));
    assign leave_hit[i] = queue_leave && (queue_source == ENTRY_BITS'(i));
    assign excluded[i] = probe_exclude && (probe_source == ENTRY_BITS'(i));
  end

  // MATCH
  logic [DEPTH-1:0] line_vector;
  logic [DEPTH-1:0] set_vector;
  logic [DEPTH-1:0] same_set;
  logic [DEPTH-1:0] queue_vector;
  logic [DEPTH-1:0] other_vector;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign same_set[i] = valid[i] && (entry_set[i] == probe_set);
    assign line_vector[i] = same_set[i] && !excluded[i] && (entry_tag[i] == probe_tag);
    assign set_vector[i] = same_set[i] && !excluded[i] && evict[i];
    assign queue_vector[i] = same_set[i] && !excluded[i] && queue[i];
    assign other_vector[i] = same_set[i] && !excluded[i];
  end

  // A line has at most one entry, and a set at most one eviction in flight and one queue, so their numbers
  // are ORs of the matches
  always_comb begin
    line_entry = '0;
    set_entry = '0;
    queue_entry = '0;
    other_entry = '0;
    held_ways = '0;
    for (int i = 0; i < DEPTH; i++) begin
      line_entry = line_entry | ({ENTRY_BITS{line_vector[i]}} & ENTRY_BITS'(i));
      set_entry = set_entry | ({ENTRY_BITS{set_vector[i]}} & ENTRY_BITS'(i));
      queue_entry = queue_entry | ({ENTRY_BITS{queue_vector[i]}} & ENTRY_BITS'(i));
    end
    for (int i = DEPTH - 1; i >= 0; i--)
      if (other_vector[i])
        other_entry = ENTRY_BITS'(i);
    // An entry between rounds still holds its way, so that no second entry takes its line
    for (int i = 0; i < DEPTH; i++)
      if (same_set[i] && !excluded[i])
        held_ways[entry_way[i]] = 1'b1;
  end

  assign line_match = |line_vector;
  assign set_match = |set_vector;
  assign queue_match = |queue_vector;
  assign other_valid = |other_vector;
  assign own_same_set = |(same_set & excluded);

  // FREE ENTRY
  always_comb begin
    free_entry = '0;
    free_valid = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i] && !(reserve_valid && reserve_entry == ENTRY_BITS'(i))) begin
        free_entry = ENTRY_BITS'(i);
        free_valid = 1'b1;
      end
    end
  end

  // OLDEST ENTRY
  // Ranks are unique among valid entries. At most one entry installs at a time, one is the
  // replay's own and one is picked for a follow token, so the oldest that may be joined is among
  // the four oldest. The follow pick is left out so that its list cannot grow in the cycle that
  // decides whether it has ended.
  logic [DEPTH-1:0]      rank_vector [4];
  logic [2:0]            rank_usable;
  logic [ENTRY_BITS-1:0] rank_entry [4];

  for (genvar r = 0; r < 4; r++) begin : g_rank
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign rank_vector[r][i] = valid[i] && (rank[i] == ENTRY_BITS'(r)) && !installing[i]
                                 && !(oldest_exclude && oldest_source == ENTRY_BITS'(i))
                                 && !(follow_valid && follow_entry == ENTRY_BITS'(i));
    end

    always_comb begin
      rank_entry[r] = '0;
      for (int i = 0; i < DEPTH; i++)
        rank_entry[r] = rank_entry[r] | ({ENTRY_BITS{rank_vector[r][i]}} & ENTRY_BITS'(i));
    end

    if (r < 3) begin : g_usable
      assign rank_usable[r] = |rank_vector[r];
    end
  end

  assign oldest_entry = rank_usable[0] ? rank_entry[0]
                        : rank_usable[1] ? rank_entry[1]
                        : rank_usable[2] ? rank_entry[2]
                        : rank_entry[3];

  // INSTALL START
  logic [DEPTH-1:0]      ready;
  logic [DEPTH-1:0]      last_ack;
  logic [ENTRY_BITS-1:0] ready_entry;
  logic [DEPTH-1:0]      install_after;        // entries after the last one started
  logic [DEPTH-1:0]      ready_after;

  for (genvar i = 0; i < DEPTH; i++) begin : g_ready
    assign ready[i] = valid[i] && in_round[i] && !installing[i] && (count[i] == 6'd0) && (entry_mask[i] == '0);
    assign last_ack[i] = ack_hit[i] && valid[i] && in_round[i] && !installing[i] && (count[i] == 6'd1)
                         && (entry_mask[i] == '0);
  end

  // The first ready entry after the last one started goes first, so that no entry waits on the others' traffic
  assign ready_after = ready & install_after;

  always_comb begin
    ready_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (ready[i])
        ready_entry = ENTRY_BITS'(i);
    for (int i = DEPTH - 1; i >= 0; i--)
      if (ready_after[i])
        ready_entry = ENTRY_BITS'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      install_after <= '1;
    else if (install_start)
      install_after <= ~((DEPTH'(2) << install_entry) - DEPTH'(1));
  end

  // The last acknowledge addresses the payload in its own cycle when nothing older is ready
  assign install_ready = |ready;
  assign install_start = install_allow && ((|ready) || (|last_ack));
  assign install_entry = (|ready) ? ready_entry : ack_entry;

  // FOLLOW PICK
  // The pick is registered, and the entry just taken is passed over, so that the next one is
  // ready in the following cycle.
  logic [DEPTH-1:0]      follow_vector;
  logic [DEPTH-1:0]      follow_after;          // entries after the last one taken
  logic [DEPTH-1:0]      follow_vector_after;
  logic [ENTRY_BITS-1:0] follow_next;

  assign follow_vector = following & ~take_hit;
  assign follow_vector_after = follow_vector & follow_after;

  always_comb begin
    follow_next = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (follow_vector[i])
        follow_next = ENTRY_BITS'(i);
    for (int i = DEPTH - 1; i >= 0; i--)
      if (follow_vector_after[i])
        follow_next = ENTRY_BITS'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      follow_after <= '1;
    else if (follow_take)
      follow_after <= ~((DEPTH'(2) << follow_entry) - DEPTH'(1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
      follow_entry <= '0;
    end else begin
      follow_valid <= |follow_vector;
      follow_entry <= follow_next;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic line_clk;
    logic mask_clk;
    logic sent;
    logic acked;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (create_hit[i] || finish_hit[i] || grant_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (create_hit[i] || send_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    logic [SET_BITS-1:0]   line_set;
    logic [TAG_BITS-1:0]   line_tag;
    logic [2:0]            line_way;
    logic                  line_invalidate;
    logic [CORE_BITS-1:0]  line_core;
    logic [INDEX_BITS-1:0] granted;
    logic [PAIRS-1:0]      mask;

    // Line fields
    // An install and a granted replay both stand in cycle 5 with the set and way of their line,
    // so only the tag needs a choice. The snoop kind and the requester are used only within a round.
    always_ff @(posedge line_clk) begin
      line_set <= create_set;
      line_way <= create_way;
      line_invalidate <= create_invalidate;
      line_core <= create_core;
      line_tag <= create_hit[i] ? create_tag : finish_tag;
      granted <= create_tail;
    end

    assign entry_set[i] = line_set;
    assign entry_tag[i] = line_tag;
    assign entry_way[i] = line_way;
    assign entry_invalidate[i] = line_invalidate;
    assign entry_core[i] = line_core;
    assign entry_granted[i] = granted;

    // Snoops still to send
    always_ff @(posedge mask_clk) begin
      if (create_hit[i])
        mask <= create_mask;
      else
        mask[send_pair] <= 1'b0;
    end

    assign entry_mask[i] = mask;

    // Waiting-list tail
    always_ff @(posedge clk) begin
      if (create_hit[i] && create_new)
        entry_tail[i] <= create_tail;
      else if (join_hit[i])
        entry_tail[i] <= join_tail;
    end

    // Acknowledges outstanding
    assign sent = send_hit[i];
    assign acked = ack_hit[i] && (count[i] != 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        count[i] <= '0;
      else if (create_hit[i])
        count[i] <= 6'(create_sent);
      else
        count[i] <= count[i] + 6'(sent) - 6'(acked);
    end

    // State
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        in_round[i] <= 1'b0;
        installing[i] <= 1'b0;
        evict[i] <= 1'b0;
      end else if (close_hit[i]) begin
        valid[i] <= 1'b0;
        in_round[i] <= 1'b0;
        installing[i] <= 1'b0;
        evict[i] <= 1'b0;
      end else if (create_hit[i]) begin
        valid[i] <= 1'b1;
        in_round[i] <= 1'b1;
        installing[i] <= 1'b0;
        evict[i] <= create_evict;
      end else if (finish_hit[i]) begin
        in_round[i] <= 1'b0;
        installing[i] <= 1'b0;
        evict[i] <= 1'b0;
      end else if (grant_hit[i]) begin
        evict[i] <= 1'b0;
      end else if (start_hit[i]) begin
        installing[i] <= 1'b1;
      end
    end

    // Set queue
    // A round or Grant for a line of another set ends it, as does a new entry or the close.
    always_ff @(posedge clk) begin
      if (!rst_n)
        queue[i] <= 1'b0;
      else if (close_hit[i] || leave_hit[i])
        queue[i] <= 1'b0;
      else if (queue_hit[i])
        queue[i] <= 1'b1;
      else if (create_hit[i] || grant_hit[i])
        queue[i] <= queue[i] && !create_new && stay_in_set;
    end

    // GrantAck wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granting[i] <= 1'b0;
        following[i] <= 1'b0;
      end else begin
        granting[i] <= (granting[i] && !grant_ack_hit[i]) || finish_hit[i] || grant_hit[i];
        following[i] <= (following[i] && !take_hit[i]) || grant_ack_hit[i];
      end
    end

    // Age
    // A follow token can free an older entry in the cycle that makes this one.
    always_ff @(posedge clk) begin
      if (create_hit[i] && create_new)
        rank[i] <= valid_count[ENTRY_BITS-1:0] - ENTRY_BITS'(close_valid);
      else if (close_valid && valid[i] && (rank[i] > rank[close_entry]))
        rank[i] <= rank[i] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_count <= '0;
    else
      valid_count <= valid_count + 6'(create_valid && create_new) - 6'(close_valid);
  end

  assign entry_sending = valid & in_round;
  assign entry_valid = valid;

  // A round that a hit started exempts its requester, and only an eviction round has evict set
  assign entry_exempt = ~evict;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(create_valid && close_valid && create_entry == close_entry));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (create_valid && create_new) |-> !valid[create_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) create_valid |-> !(granting[create_entry] || following[create_entry]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) join_valid |-> valid[join_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) close_valid |-> valid[close_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) close_valid |-> !granting[close_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(line_vector));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(set_vector));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(queue_vector));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_valid |-> valid[queue_target]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(installing));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ack_valid && !ack_grant) |-> (count[ack_entry] != 6'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ack_valid && ack_grant) |-> (valid[ack_entry] && granting[ack_entry]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) finish_valid |-> !(granting[finish_entry] || following[finish_entry]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_valid |-> !(granting[grant_entry] || following[grant_entry]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) follow_take |-> (follow_valid && following[follow_entry]));

endmodule
