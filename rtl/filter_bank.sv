// One snoop-filter bank: tags, sharer vectors and the victim tracker for a quarter of the lines.
module filter_bank
  import soapstone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,               // synchronous, from the top's reset synchronizer
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // LOOKUPS FROM THE TOP
  input  logic                  lookup_valid,
  input  logic                  lookup_replay,       // a waiter replayed from its entry's list
  input  logic                  lookup_unique,       // 1 ReadUnique, 0 ReadShared
  input  logic [CORE_BITS-1:0]  lookup_core,
  input  logic [SET_BITS-1:0]   lookup_set,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [INDEX_BITS-1:0] lookup_index,        // retry-list entry of the request
  input  logic [ENTRY_BITS-1:0] lookup_entry,        // replay only: the entry whose list it is on
  output logic                  lookup_credit,

  // RESULTS, IN LOOKUP ORDER
  output logic                  result_valid,
  output logic [1:0]            result_kind,
  output logic                  result_unique,       // state granted by Comp or Grant
  output logic [INDEX_BITS-1:0] result_index,
  output logic                  result_join,         // link[result_tail] becomes result_index
  output logic [INDEX_BITS-1:0] result_tail,
  output logic [ENTRY_BITS-1:0] result_entry,        // entry the request now waits on
  output logic                  result_replay,
  output logic [ENTRY_BITS-1:0] result_source,       // replay only: entry it came from
  output logic                  result_last,         // HOLD only: no waiter follows on that entry

  // SNOOPS TO THE TOP'S SNOOP EGRESS
  output logic                  snoop_valid,
  output logic                  snoop_invalidate,    // 1 SnpInv, 0 SnpShared
  output logic [PAIR_BITS-1:0]  snoop_pair,
  output logic [SET_BITS-1:0]   snoop_set,
  output logic [TAG_BITS-1:0]   snoop_tag,
  output logic [ENTRY_BITS-1:0] snoop_entry,
  output logic                  snoop_exempt,        // to the requester's own pair in an upgrade round
  output logic [CORE_BITS-1:0]  snoop_exempt_core,   // the requester, which takes no action; else 0
  input  logic                  snoop_credit,

  // ACKNOWLEDGES AND GRANTACKS, ALWAYS ACCEPTED
  input  logic                  ack_valid,
  input  logic [ENTRY_BITS-1:0] ack_entry,
  input  logic                  ack_grant,           // 1 GrantAck, 0 snoop acknowledge

  // GRANT AND FOLLOW TOKENS, INSTALL-DONE
  output logic                  release_valid,
  output logic                  release_follow,      // 0 Grant token, 1 follow token
  output logic [ENTRY_BITS-1:0] release_entry,
  output logic [INDEX_BITS-1:0] release_index,       // Grant token: head; follow token: waiter last granted
  output logic                  release_unique,      // Grant token only
  output logic                  release_last,        // follow token only: no waiter follows, entry freed
  output logic                  release_done,        // oldest open Grant token's filter write is queued
  input  logic                  release_credit
);


  localparam int LOOKUP_BITS = 1 + 1 + CORE_BITS + SET_BITS + TAG_BITS + INDEX_BITS + ENTRY_BITS;

  assign scan_out = '0;

  // INPUT REGISTERS
  logic                  ack_valid_q;
  logic [ENTRY_BITS-1:0] ack_entry_q;
  logic                  ack_grant_q;
  logic                  snoop_credit_q;
  logic                  release_credit_q;

  // An acknowledge that names an entry past the tracker's depth is dropped, so that no tracker array is read
  // past its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      snoop_credit_q <= 1'b0;
      release_credit_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid && (ack_entry < ENTRY_BITS'(VICTIM_DEPTH));
      snoop_credit_q <= snoop_credit;
      release_credit_q <= release_credit;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry_q <= ack_entry;
    ack_grant_q <= ack_grant;
  end

  // START-UP CLEAR
  logic                clearing;
  logic [SET_BITS-1:0] clear_set;
  logic                clear_credit;

  bank_clear u_clear (
    .clk       (clk),
    .rst_n     (rst_n),
    .clearing  (clearing),
    .clear_set (clear_set),
    .credit    (clear_credit)
  );

  // LOOKUP QUEUE
  logic                   head_valid;
  logic [LOOKUP_BITS-1:0] head_lookup;
  logic                   head_replay;
  logic                   head_unique;
  logic [CORE_BITS-1:0]   head_core;
  logic [SET_BITS-1:0]    head_set;
  logic [TAG_BITS-1:0]    head_tag;
  logic [INDEX_BITS-1:0]  head_index;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic                   lookup_go;

  bank_lookup_queue #(
    .WIDTH (LOOKUP_BITS)
  ) u_lookup_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (lookup_valid),
    .in_lookup   ({lookup_replay, lookup_unique, lookup_core, lookup_set, lookup_tag, lookup_index, lookup_entry}),
    .head_valid  (head_valid),
    .head_lookup (head_lookup),
    .pop         (lookup_go)
  );

  assign {head_replay, head_unique, head_core, head_set, head_tag, head_index, head_entry} = head_lookup;

  // MACROS
  logic [3:0]       tag_enable;
  logic [3:0]       tag_write;
  logic [7:0]       tag_address [4];
  logic [63:0]      tag_write_data [4];
  logic [63:0]      tag_read_data [4];
  logic [3:0]       sharer_enable;
  logic [3:0]       sharer_write;
  logic [7:0]       sharer_address [4];
  logic [63:0]      sharer_write_data [4];
  logic [63:0]      sharer_read_data [4];
  logic             payload_enable;
  logic             payload_write;
  logic [4:0]       payload_address;
  logic [45:0]      payload_write_data;
  logic [45:0]      payload_read_data;

  sram_256x64 u_tag_ram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read_data[0])
  );

  sram_256x64 u_tag_ram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read_data[1])
  );

  sram_256x64 u_tag_ram2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address[2]),
    .write_data (tag_write_data[2]),
    .read_data  (tag_read_data[2])
  );

  sram_256x64 u_tag_ram3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address[3]),
    .write_data (tag_write_data[3]),
    .read_data  (tag_read_data[3])
  );

  sram_256x64 u_sharer_ram0 (
    .clk        (clk),
    .enable     (sharer_enable[0]),
    .write      (sharer_write[0]),
    .address    (sharer_address[0]),
    .write_data (sharer_write_data[0]),
    .read_data  (sharer_read_data[0])
  );

  sram_256x64 u_sharer_ram1 (
    .clk        (clk),
    .enable     (sharer_enable[1]),
    .write      (sharer_write[1]),
    .address    (sharer_address[1]),
    .write_data (sharer_write_data[1]),
    .read_data  (sharer_read_data[1])
  );

  sram_256x64 u_sharer_ram2 (
    .clk        (clk),
    .enable     (sharer_enable[2]),
    .write      (sharer_write[2]),
    .address    (sharer_address[2]),
    .write_data (sharer_write_data[2]),
    .read_data  (sharer_read_data[2])
  );

  sram_256x64 u_sharer_ram3 (
    .clk        (clk),
    .enable     (sharer_enable[3]),
    .write      (sharer_write[3]),
    .address    (sharer_address[3]),
    .write_data (sharer_write_data[3]),
    .read_data  (sharer_read_data[3])
  );

  sram_32x46 u_payload_ram (
    .clk        (clk),
    .enable     (payload_enable),
    .write      (payload_write),
    .address    (payload_address),
    .write_data (payload_write_data),
    .read_data  (payload_read_data)
  );

  // PIPELINE REGISTERS
  // Cycle 3: tag read and compare
  logic                  s3_valid;
  logic                  s3_install;
  logic                  s3_replay;
  logic                  s3_unique;
  logic [CORE_BITS-1:0]  s3_core;
  logic [SET_BITS-1:0]   s3_set;
  logic [TAG_BITS-1:0]   s3_tag;
  logic [INDEX_BITS-1:0] s3_index;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [2:0]            s3_way;
  logic                  s3_invalidate;

  // Cycle 4: sharer address
  logic                  s4_valid;
  logic                  s4_install;
  logic                  s4_replay;
  logic                  s4_unique;
  logic [CORE_BITS-1:0]  s4_core;
  logic [SET_BITS-1:0]   s4_set;
  logic [TAG_BITS-1:0]   s4_tag;
  logic [INDEX_BITS-1:0] s4_index;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic [2:0]            s4_way;
  logic                  s4_invalidate;
  logic                  s4_hit;
  logic [1:0]            s4_state;
  logic [TAG_BITS-1:0]   s4_way_tag;
  logic [63:0]           s4_word;
  logic [3:0]            s4_spare [4];
  logic                  s4_invalid_any;
  logic                  s4_victim_valid;
  logic                  s4_line_match;
  logic [ENTRY_BITS-1:0] s4_line_entry;
  logic                  s4_set_match;
  logic [ENTRY_BITS-1:0] s4_set_entry;
  logic                  s4_queue_match;
  logic [ENTRY_BITS-1:0] s4_queue_entry;
  logic                  s4_other_valid;
  logic [ENTRY_BITS-1:0] s4_other_entry;
  logic                  s4_own_same_set;

  // Cycle 5: sharer read and decision
  logic                  s5_valid;
  logic                  s5_install;
  logic                  s5_replay;
  logic                  s5_unique;
  logic [CORE_BITS-1:0]  s5_core;
  logic [SET_BITS-1:0]   s5_set;
  logic [TAG_BITS-1:0]   s5_tag;
  logic [INDEX_BITS-1:0] s5_index;
  logic [ENTRY_BITS-1:0] s5_entry;
  logic [2:0]            s5_way;
  logic                  s5_invalidate;
  logic                  s5_hit;
  logic [1:0]            s5_state;
  logic [TAG_BITS-1:0]   s5_way_tag;
  logic [63:0]           s5_tag_word;
  logic                  s5_tag_changed;
  logic                  s5_invalid_any;
  logic                  s5_victim_valid;
  logic                  s5_line_match;
  logic [ENTRY_BITS-1:0] s5_line_entry;
  logic                  s5_set_match;
  logic [ENTRY_BITS-1:0] s5_set_entry;
  logic                  s5_queue_match;
  logic [ENTRY_BITS-1:0] s5_queue_entry;
  logic                  s5_other_valid;
  logic [ENTRY_BITS-1:0] s5_other_entry;
  logic                  s5_own_same_set;
  logic                  s5_may_create;
  logic                  s5_free_valid;
  logic [ENTRY_BITS-1:0] s5_free_entry;

  // TRACKER
  logic                  line_match;
  logic [ENTRY_BITS-1:0] line_entry;
  logic                  set_match;
  logic [ENTRY_BITS-1:0] set_entry;
  logic [WAYS-1:0]       held_ways;
  logic                  queue_match;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic                  other_valid;
  logic [ENTRY_BITS-1:0] other_entry;
  logic                  own_same_set;
  logic                  queue_take;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0] oldest_entry;
  logic                  create_valid;
  logic [ENTRY_BITS-1:0] create_entry;
  logic [TAG_BITS-1:0]   create_tag;
  logic                  create_invalidate;
  logic [PAIRS-1:0]      create_mask;
  logic [PAIRS-1:0]      create_mask_left;
  logic                  join_valid;
  logic [ENTRY_BITS-1:0] join_entry;
  logic                  close_valid;
  logic [ENTRY_BITS-1:0] close_entry;
  logic                  finish_valid;
  logic                  grant_valid;
  logic                  follow_valid;
  logic [ENTRY_BITS-1:0] follow_entry;
  logic                  follow_take;
  logic                  install_allow;
  logic                  install_ready;
  logic                  install_start;
  logic [ENTRY_BITS-1:0] install_pick;
  logic                  send_valid;
  logic [ENTRY_BITS-1:0] send_entry;
  logic [PAIR_BITS-1:0]  send_pair;
  logic                  first_send;
  logic [PAIR_BITS-1:0]  first_pair;
  logic                  first_exempt;
  logic                  send_exempt;
  logic [SET_BITS-1:0]   entry_set [VICTIM_DEPTH];
  logic [TAG_BITS-1:0]   entry_tag [VICTIM_DEPTH];
  logic [2:0]            entry_way [VICTIM_DEPTH];
  logic                  entry_invalidate [VICTIM_DEPTH];
  logic [VICTIM_DEPTH-1:0] entry_exempt;
  logic [CORE_BITS-1:0]  entry_core [VICTIM_DEPTH];
  logic [INDEX_BITS-1:0] entry_tail [VICTIM_DEPTH];
  logic [INDEX_BITS-1:0] entry_granted [VICTIM_DEPTH];
  logic [PAIRS-1:0]      entry_mask [VICTIM_DEPTH];
  logic [VICTIM_DEPTH-1:0] entry_sending;
  logic [VICTIM_DEPTH-1:0] entry_valid;

  bank_victim_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .probe_set         (s3_set),
    .probe_tag         (s3_tag),
    .probe_exclude     (s3_replay),
    .probe_source      (s3_entry),
    .line_match        (line_match),
    .line_entry        (line_entry),
    .set_match         (set_match),
    .set_entry         (set_entry),
    .held_ways         (held_ways),
    .queue_match       (queue_match),
    .queue_entry       (queue_entry),
    .other_valid       (other_valid),
    .other_entry       (other_entry),
    .own_same_set      (own_same_set),
    .reserve_valid     (s5_valid && s5_free_valid),
    .reserve_entry     (s5_free_entry),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .oldest_exclude    (s5_replay),
    .oldest_source     (s5_entry),
    .oldest_entry      (oldest_entry),
    .create_valid      (create_valid),
    .create_new        (!s5_replay),
    .create_entry      (create_entry),
    .create_set        (s5_set),
    .create_tag        (create_tag),
    .create_way        (s5_way),
    .create_invalidate (create_invalidate),
    .create_evict      (!s5_hit),
    .create_core       (s5_core),
    .create_mask       (create_mask_left),
    .create_sent       (first_send),
    .create_tail       (s5_index),
    .join_valid        (join_valid),
    .join_entry        (join_entry),
    .join_tail         (s5_index),
    .close_valid       (close_valid),
    .close_entry       (close_entry),
    .finish_valid      (finish_valid),
    .finish_entry      (s5_entry),
    .finish_tag        (s5_tag),
    .grant_valid       (grant_valid),
    .grant_entry       (s5_entry),
    .stay_in_set       (s5_own_same_set),
    .queue_valid       (queue_take),
    .queue_target      (join_entry),
    .queue_leave       (queue_take && s5_own_same_set),
    .queue_source      (s5_entry),
    .ack_valid         (ack_valid_q),
    .ack_grant         (ack_grant_q),
    .ack_entry         (ack_entry_q),
    .follow_valid      (follow_valid),
    .follow_entry      (follow_entry),
    .follow_take       (follow_take),
    .install_allow     (install_allow),
    .install_ready     (install_ready),
    .install_start     (install_start),
    .install_entry     (install_pick),
    .send_valid        (send_valid),
    .send_entry        (send_entry),
    .send_pair         (send_pair),
    .entry_set         (entry_set),
    .entry_tag         (entry_tag),
    .entry_way         (entry_way),
    .entry_invalidate  (entry_invalidate),
    .entry_exempt      (entry_exempt),
    .entry_core        (entry_core),
    .entry_tail        (entry_tail),
    .entry_granted     (entry_granted),
    .entry_mask        (entry_mask),
    .entry_sending     (entry_sending),
    .entry_valid       (entry_valid)
  );

  // CREDITS
  logic [2:0] snoop_credits;
  logic [2:0] release_credits;
  logic       snoop_sent;

  assign snoop_sent = first_send || send_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_credits <= '0;
      release_credits <= '0;
    end else begin
      snoop_credits <= snoop_credits + 3'(snoop_credit_q) - 3'(snoop_sent);
      release_credits <= release_credits + 3'(release_credit_q) - 3'(install_start) - 3'(follow_take);
    end
  end

  // INSTALL SLOT
  // The payload is read when the install starts and is held here until the install can take
  // the pipeline.
  logic                  install_valid;
  logic                  install_fresh;
  logic [ENTRY_BITS-1:0] install_entry;
  logic [SET_BITS-1:0]   install_set;
  logic [2:0]            install_way;
  logic                  install_invalidate;
  logic [42:0]           install_payload_q;
  logic [42:0]           install_payload;
  logic                  install_go;
  logic                  install_busy;
  logic                  payload_store;
  logic [TAG_BITS-1:0]   payload_tag;
  logic [INDEX_BITS-1:0] payload_index;
  logic [CORE_BITS-1:0]  payload_core;
  logic                  payload_unique;
  logic                  install_credit;
  logic                  install_blocked;
  logic [2:0]            install_wait;
  logic                  install_hold;

  // A follow token takes its release credit first
  assign install_credit = (release_credits > 3'd1) || ((release_credits == 3'd1) && !follow_take);
  assign install_busy = install_valid || (s3_valid && s3_install) || (s4_valid && s4_install);
  assign install_allow = install_credit && !clearing && !install_busy && !payload_store;

  // Lookups that may make an entry write the payload macro in cycle 4, which keeps an install
  // from reading it. After seven such cycles one lookup issue slot is skipped, so the payload
  // macro is free two cycles later and a ready install starts within nine cycles.
  assign install_blocked = install_ready && install_credit && !clearing && !install_busy && payload_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_wait <= '0;
      install_hold <= 1'b0;
    end else begin
      if (install_start)
        install_wait <= '0;
      else if (install_blocked)
        install_wait <= install_wait + 3'd1;
      install_hold <= install_blocked && (install_wait == 3'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
      install_fresh <= 1'b0;
    end else begin
      install_valid <= install_start || (install_valid && !install_go);
      install_fresh <= install_start;
    end
  end

  always_ff @(posedge clk) begin
    if (install_start) begin
      install_entry <= install_pick;
      install_set <= entry_set[install_pick];
      install_way <= entry_way[install_pick];
      install_invalidate <= entry_invalidate[install_pick];
    end
    if (install_fresh)
      install_payload_q <= payload_read_data[42:0];
  end

  assign install_payload = install_fresh ? payload_read_data[42:0] : install_payload_q;
  // Bits 45 to 43 of the payload are spare
  assign {payload_unique, payload_core, payload_index, payload_tag} = install_payload;

  // CYCLE 2: HAZARDS AND ISSUE
  logic                room;
  logic                install_hazard;
  logic                head_hazard;
  logic                issue;
  logic [SET_BITS-1:0] issue_set;
  logic [1:0]          in_flight;

  // A set waits until every older operation on it has queued its words and made its entry
  assign install_hazard = (s3_valid && s3_set == install_set) || (s4_valid && s4_set == install_set)
                          || (s5_valid && s5_set == install_set);
  assign head_hazard = (s3_valid && s3_set == head_set) || (s4_valid && s4_set == head_set)
                       || (s5_valid && s5_set == head_set);
  assign in_flight = 2'(s3_valid) + 2'(s4_valid) + 2'(s5_valid);

  assign install_go = install_valid && !install_hazard && room;
  assign lookup_go = head_valid && !clearing && !install_go && !head_hazard && room && !install_hold;
  assign issue = install_go || lookup_go;
  assign issue_set = install_go ? install_set : head_set;

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= issue;
  end

  always_ff @(posedge s3_clk) begin
    s3_install <= install_go;
    s3_set <= issue_set;
    s3_way <= install_way;
    s3_invalidate <= install_invalidate;
    if (install_go) begin
      s3_replay <= 1'b0;
      s3_unique <= payload_unique;
      s3_core <= payload_core;
      s3_tag <= payload_tag;
      s3_index <= payload_index;
      s3_entry <= install_entry;
    end else begin
      s3_replay <= head_replay;
      s3_unique <= head_unique;
      s3_core <= head_core;
      s3_tag <= head_tag;
      s3_index <= head_index;
      s3_entry <= head_entry;
    end
  end

  // WRITE QUEUE
  logic                tag_pending_valid [4];
  logic [63:0]         tag_pending_data [4];
  logic                sharer_pending_valid;
  logic [63:0]         sharer_pending_data;
  logic                enqueue_tag;
  logic                enqueue_sharer;
  logic [63:0]         enqueue_sharer_data;
  logic [3:0]          sharer_busy;
  logic                tag_drain_valid;
  logic [1:0]          tag_drain_word;
  logic [SET_BITS-1:0] tag_drain_set;
  logic [63:0]         tag_drain_data;
  logic                sharer_drain_valid;
  logic [1:0]          sharer_drain_word;
  logic [SET_BITS-1:0] sharer_drain_set;
  logic [63:0]         sharer_drain_data;

  bank_write_queue u_write_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tag_probe            (issue),
    .tag_probe_set        (issue_set),
    .tag_pending_valid    (tag_pending_valid),
    .tag_pending_data     (tag_pending_data),
    .word_probe           (s4_valid),
    .word_probe_set       (s4_set),
    .word_probe_word      (s4_way[2:1]),
    .sharer_pending_valid (sharer_pending_valid),
    .sharer_pending_data  (sharer_pending_data),
    .enqueue_tag          (enqueue_tag),
    .enqueue_sharer       (enqueue_sharer),
    .enqueue_set          (s5_set),
    .enqueue_word         (s5_way[2:1]),
    .enqueue_tag_data     (s5_tag_word),
    .enqueue_sharer_data  (enqueue_sharer_data),
    .tag_busy             (issue || clearing),
    .sharer_busy          (sharer_busy),
    .tag_drain_valid      (tag_drain_valid),
    .tag_drain_word       (tag_drain_word),
    .tag_drain_set        (tag_drain_set),
    .tag_drain_data       (tag_drain_data),
    .sharer_drain_valid   (sharer_drain_valid),
    .sharer_drain_word    (sharer_drain_word),
    .sharer_drain_set     (sharer_drain_set),
    .sharer_drain_data    (sharer_drain_data),
    .in_flight            (in_flight),
    .room                 (room)
  );

  // TAG MACRO PORTS
  for (genvar k = 0; k < 4; k++) begin : g_tag_port
    logic drain_here;

    assign drain_here = tag_drain_valid && (tag_drain_word == 2'(k));
    assign tag_enable[k] = issue || clearing || drain_here;
    assign tag_write[k] = !issue;
    assign tag_address[k] = issue ? issue_set : clearing ? clear_set : tag_drain_set;
    assign tag_write_data[k] = clearing ? '0 : tag_drain_data;
  end

  // CYCLE 3: TAG COMPARE, VICTIM AND TRACKER MATCH
  logic [63:0]         tag_word [4];
  logic [3:0]          spare [4];
  logic                hit;
  logic [2:0]          hit_way;
  logic [WAYS-1:0]     hit_vector;
  logic [WAYS-1:0]     way_valid;
  logic                invalid_any;
  logic [2:0]          invalid_way;
  logic                victim_valid;
  logic [2:0]          victim_way;
  logic [2:0]          chosen_way;
  logic [63:0]         chosen_word;

  for (genvar k = 0; k < 4; k++) begin : g_tag_word
    assign tag_word[k] = tag_pending_valid[k] ? tag_pending_data[k] : tag_read_data[k];
    assign spare[k] = tag_word[k][63:60];
  end

  bank_tag_compare u_tag_compare (
    .word       (tag_word),
    .tag        (s3_tag),
    .hit        (hit),
    .hit_way    (hit_way),
    .hit_vector (hit_vector),
    .way_valid  (way_valid)
  );

  always_comb begin
    invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (!way_valid[w])
        invalid_way = 3'(w);
  end

  assign invalid_any = !(&way_valid);

  bank_plru_victim u_plru_victim (
    .spare        (spare),
    .eligible     (way_valid & ~held_ways),
    .victim_valid (victim_valid),
    .victim_way   (victim_way)
  );

  assign chosen_way = s3_install ? s3_way : hit ? hit_way : invalid_any ? invalid_way : victim_way;
  assign chosen_word = tag_word[chosen_way[2:1]];

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge s4_clk) begin
    s4_install <= s3_install;
    s4_replay <= s3_replay;
    s4_unique <= s3_unique;
    s4_core <= s3_core;
    s4_set <= s3_set;
    s4_tag <= s3_tag;
    s4_index <= s3_index;
    s4_entry <= s3_entry;
    s4_invalidate <= s3_invalidate;
    s4_way <= chosen_way;
    s4_hit <= hit && !s3_install;
    s4_word <= chosen_word;
    s4_state <= chosen_way[0] ? chosen_word[59:58] : chosen_word[29:28];
    s4_way_tag <= chosen_way[0] ? chosen_word[57:30] : chosen_word[27:0];
    s4_spare <= spare;
    s4_invalid_any <= invalid_any;
    s4_victim_valid <= victim_valid;
    s4_line_match <= line_match && !s3_install;
    s4_line_entry <= line_entry;
    s4_set_match <= set_match && !s3_install;
    s4_set_entry <= set_entry;
    s4_queue_match <= queue_match && !s3_install;
    s4_queue_entry <= queue_entry;
    s4_other_valid <= other_valid && !s3_install;
    s4_other_entry <= other_entry;
    s4_own_same_set <= own_same_set;
  end

  // CYCLE 4: SHARER ADDRESS, PAYLOAD AND NEW TAG WORD
  logic [3:0]  touched_spare;
  logic [1:0]  new_state;
  logic [63:0] new_tag_word;
  logic        may_create;

  for (genvar k = 0; k < 4; k++) begin : g_sharer_port
    logic read_here;
    logic drain_here;

    assign read_here = s4_valid && (s4_way[2:1] == 2'(k));
    assign drain_here = sharer_drain_valid && (sharer_drain_word == 2'(k));
    assign sharer_busy[k] = read_here || clearing;
    assign sharer_enable[k] = read_here || clearing || drain_here;
    assign sharer_write[k] = !read_here;
    assign sharer_address[k] = read_here ? s4_set : clearing ? clear_set : sharer_drain_set;
    assign sharer_write_data[k] = clearing ? '0 : sharer_drain_data;
  end

  // The payload of a possible new entry or round is written now, so that the macro is free for
  // install reads in the other cycles. A write that ends up unused lands in a free entry, or in
  // the replay's own entry whose payload is no longer needed. Matches are left out because a
  // matched entry can still close before cycle 5.
  assign may_create = s4_valid && !s4_install
                      && (s4_hit ? (s4_unique || s4_state == STATE_UNIQUE) : (!s4_invalid_any && s4_victim_valid));
  assign payload_store = may_create && (s4_replay || free_valid);

  assign payload_enable = payload_store || install_start;
  assign payload_write = payload_store;
  assign payload_address = payload_store ? (s4_replay ? s4_entry : free_entry) : install_pick;
  assign payload_write_data = {3'b000, s4_unique, s4_core, s4_index, s4_tag};

  bank_plru_touch u_plru_touch (
    .spare         (s4_spare),
    .way           (s4_way),
    .touched_spare (touched_spare)
  );

  // Only a ReadShared on a Shared line completes on a hit, so the state follows the opcode
  assign new_state = s4_unique ? STATE_UNIQUE : STATE_SHARED;

  always_comb begin
    new_tag_word = s4_word;
    new_tag_word[63:60] = touched_spare;
    if (s4_way[0])
      new_tag_word[59:30] = {new_state, s4_tag};
    else
      new_tag_word[29:0] = {new_state, s4_tag};
  end

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge s5_clk) begin
    s5_install <= s4_install;
    s5_replay <= s4_replay;
    s5_unique <= s4_unique;
    s5_core <= s4_core;
    s5_set <= s4_set;
    s5_tag <= s4_tag;
    s5_index <= s4_index;
    s5_entry <= s4_entry;
    s5_way <= s4_way;
    s5_invalidate <= s4_invalidate;
    s5_hit <= s4_hit;
    s5_state <= s4_state;
    s5_way_tag <= s4_way_tag;
    s5_tag_word <= new_tag_word;
    s5_tag_changed <= (new_tag_word != s4_word);
    s5_invalid_any <= s4_invalid_any;
    s5_victim_valid <= s4_victim_valid;
    s5_line_match <= s4_line_match;
    s5_line_entry <= s4_line_entry;
    s5_set_match <= s4_set_match;
    s5_set_entry <= s4_set_entry;
    s5_queue_match <= s4_queue_match;
    s5_queue_entry <= s4_queue_entry;
    s5_other_valid <= s4_other_valid;
    s5_other_entry <= s4_other_entry;
    s5_own_same_set <= s4_own_same_set;
    s5_may_create <= may_create;
    s5_free_valid <= free_valid;
    s5_free_entry <= free_entry;
  end

  // CYCLE 5: SHARER READ AND DECISION
  logic [63:0]           sharer_word;
  logic [PAIRS-1:0]      vector;
  logic [PAIRS-1:0]      own_pair;
  logic [PAIRS-1:0]      below_own;
  logic [PAIRS-1:0]      new_vector;
  logic                  lookup_here;
  logic                  line_join;
  logic                  set_join;
  logic                  table_complete;
  logic                  queue_join;
  logic                  full_join;
  logic                  match_join;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  needs_snoop;
  logic                  complete;
  logic                  new_round;
  logic                  oldest_join;
  logic                  source_last;
  logic                  replay_close;
  logic                  follow_end;
  logic                  follow_join;
  logic                  follow_close;

  assign sharer_word = sharer_pending_valid ? sharer_pending_data : sharer_read_data[s5_way[2:1]];
  assign vector = s5_way[0] ? sharer_word[63:32] : sharer_word[31:0];
  assign own_pair = PAIRS'(1) << s5_core[CORE_BITS-1:1];
  assign below_own = own_pair - PAIRS'(1);

  // A matched entry that closed since cycle 3 takes no joins. It cannot have been made again
  // for another line before this cycle, because a free entry is reserved a cycle ahead.
  assign lookup_here = s5_valid && !s5_install;
  assign line_join = s5_line_match && entry_valid[s5_line_entry];
  assign set_join = !s5_hit && s5_set_match && entry_valid[s5_set_entry];
  assign needs_snoop = s5_hit && (s5_unique || s5_state == STATE_UNIQUE);
  assign table_complete = !line_join && !set_join && (s5_hit ? !needs_snoop : s5_invalid_any);

  // While a set has a queue, a new request of the set joins it unless it completes or another entry holds its
  // line. A replayed miss on a set whose ways all have entries joins another entry of its set.
  assign queue_join = !s5_replay && s5_queue_match && entry_valid[s5_queue_entry] && !line_join
                      && !table_complete;
  assign full_join = s5_replay && !line_join && !set_join && !s5_hit && !s5_invalid_any && !s5_victim_valid
                     && s5_other_valid && entry_valid[s5_other_entry];
  assign match_join = line_join || queue_join || set_join || full_join;
  assign match_entry = line_join ? s5_line_entry : queue_join ? s5_queue_entry : set_join ? s5_set_entry
                       : s5_other_entry;
  assign complete = !match_join && (s5_hit ? !needs_snoop : s5_invalid_any);
  assign new_round = !match_join && (needs_snoop || (!s5_hit && !s5_invalid_any && s5_victim_valid))
                     && (s5_replay || s5_free_valid);
  assign oldest_join = !match_join && !complete && !new_round;
  assign source_last = (entry_tail[s5_entry] == s5_index);

  // Entry updates
  assign create_valid = lookup_here && new_round;
  assign create_entry = s5_replay ? s5_entry : s5_free_entry;
  assign create_tag = s5_hit ? s5_tag : s5_way_tag;
  assign create_invalidate = !s5_hit || s5_unique;
  // A vector bit covers both cores of a pair, so a round also snoops the requester's own pair
  assign create_mask = vector;

  always_comb begin
    first_pair = '0;
    for (int p = PAIRS - 1; p >= 0; p--)
      if (create_mask[p])
        first_pair = PAIR_BITS'(p);
  end

  // The first snoop of a new entry or round leaves with the result
  assign first_send = create_valid && (create_mask != '0) && (snoop_credits != 3'd0);
  assign create_mask_left = first_send ? (create_mask & ~(PAIRS'(1) << first_pair)) : create_mask;

  // The first snoop goes to the requester's own pair when no lower pair is in the vector. This is
  // found from the vector, not from first_pair, which settles late after the sharer read.
  assign first_exempt = s5_hit && ((vector & own_pair) != '0) && ((vector & below_own) == '0);

  assign join_valid = lookup_here && (match_join || oldest_join);
  assign join_entry = match_join ? match_entry : oldest_entry;

  // A replayed waiter that moves to another entry of its set makes that entry the set's queue, unless another
  // entry already is. A queue that moves its own waiter hands the set over with it.
  assign queue_take = join_valid && s5_replay && match_join && !(s5_queue_match && entry_valid[s5_queue_entry]);

  assign finish_valid = s5_valid && s5_install;
  assign grant_valid = lookup_here && s5_replay && complete;
  assign replay_close = s5_replay && source_last && join_valid;

  // Follow tokens
  // The follow pick takes no oldest-entry join, and waits out a line or set join in this cycle, so
  // that the join's result reaches the top ahead of the token. A token that frees its entry also
  // waits while a replay may free its own.
  assign follow_end = (entry_tail[follow_entry] == entry_granted[follow_entry]);
  assign follow_join = lookup_here && match_join && (match_entry == follow_entry);
  assign follow_take = follow_valid && (release_credits != 3'd0) && !install_go && !follow_join
                       && !(follow_end && s5_valid && s5_replay);
  assign follow_close = follow_take && follow_end;

  assign close_valid = replay_close || follow_close;
  assign close_entry = follow_close ? follow_entry : s5_entry;

  // Filter words
  assign new_vector = (s5_install ? s5_invalidate : !s5_hit) ? own_pair : (vector | own_pair);
  assign enqueue_sharer_data = s5_way[0] ? {new_vector, sharer_word[31:0]} : {sharer_word[63:32], new_vector};
  assign enqueue_tag = s5_valid && (s5_install || complete) && s5_tag_changed;
  assign enqueue_sharer = s5_valid && (s5_install || complete) && (new_vector != vector);

  // SNOOP SENDER
  bank_snoop_sender u_snoop_sender (
    .clk        (clk),
    .rst_n      (rst_n),
    .entry_mask (entry_mask),
    .entry_sending (entry_sending),
    .allow      ((snoop_credits != 3'd0) && !(s5_valid && s5_may_create)),
    .send_valid (send_valid),
    .send_entry (send_entry),
    .send_pair  (send_pair)
  );

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_kind <= RESULT_COMP;
      result_unique <= 1'b0;
      result_index <= '0;
      result_join <= 1'b0;
      result_tail <= '0;
      result_entry <= '0;
      result_replay <= 1'b0;
      result_source <= '0;
      result_last <= 1'b0;
    end else begin
      result_valid <= lookup_here;
      if (lookup_here) begin
        if (complete)
          result_kind <= s5_replay ? RESULT_GRANT : RESULT_COMP;
        else
          result_kind <= s5_replay ? RESULT_HOLD : RESULT_RETRY;
        result_unique <= complete && s5_unique;
        result_index <= s5_index;
        result_join <= join_valid;
        result_tail <= join_valid ? entry_tail[join_entry] : '0;
        result_entry <= join_valid ? join_entry : new_round ? create_entry : '0;
        result_replay <= s5_replay;
        result_source <= s5_replay ? s5_entry : '0;
        result_last <= s5_replay && source_last && !complete;
      end
    end
  end

  // SNOOPS
  assign send_exempt = entry_exempt[send_entry] && (send_pair == entry_core[send_entry][CORE_BITS-1:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      snoop_invalidate <= 1'b0;
      snoop_pair <= '0;
      snoop_set <= '0;
      snoop_tag <= '0;
      snoop_entry <= '0;
      snoop_exempt <= 1'b0;
      snoop_exempt_core <= '0;
    end else begin
      snoop_valid <= snoop_sent;
      if (first_send) begin
        snoop_invalidate <= create_invalidate;
        snoop_pair <= first_pair;
        snoop_set <= s5_set;
        snoop_tag <= create_tag;
        snoop_entry <= create_entry;
        snoop_exempt <= first_exempt;
        snoop_exempt_core <= first_exempt ? s5_core : '0;
      end else if (send_valid) begin
        snoop_invalidate <= entry_invalidate[send_entry];
        snoop_pair <= send_pair;
        snoop_set <= entry_set[send_entry];
        snoop_tag <= entry_tag[send_entry];
        snoop_entry <= send_entry;
        snoop_exempt <= send_exempt;
        snoop_exempt_core <= send_exempt ? entry_core[send_entry] : '0;
      end
    end
  end

  // RELEASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_follow <= 1'b0;
      release_entry <= '0;
      release_index <= '0;
      release_unique <= 1'b0;
      release_last <= 1'b0;
      release_done <= 1'b0;
    end else begin
      release_valid <= install_go || follow_take;
      if (install_go) begin
        release_follow <= 1'b0;
        release_entry <= install_entry;
        release_index <= payload_index;
        release_unique <= payload_unique;
        release_last <= 1'b0;
      end else if (follow_take) begin
        release_follow <= 1'b1;
        release_entry <= follow_entry;
        release_index <= entry_granted[follow_entry];
        release_unique <= 1'b0;
        release_last <= follow_end;
      end
      release_done <= s5_valid && s5_install;
    end
  end

  // LOOKUP CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_credit <= 1'b0;
    else
      lookup_credit <= lookup_go || clear_credit;
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(clearing && head_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(first_send && send_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(payload_store && install_start));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) create_valid |-> s5_may_create);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(replay_close && follow_close));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(install_go && follow_take));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) install_go |-> (payload_index == entry_granted[install_entry]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(install_go && lookup_go));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (s3_valid && s4_valid) |-> (s3_set != s4_set));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (s3_valid && s5_valid) |-> (s3_set != s5_set));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (s4_valid && s5_valid) |-> (s4_set != s5_set));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (issue && s5_valid) |-> (issue_set != s5_set));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s3_valid |-> $onehot0(hit_vector));

endmodule
