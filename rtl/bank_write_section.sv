// Pending filter words for one macro group, merged by set and word, read through and drained in idle cycles.
module bank_write_section
  import soapstone_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int PROBES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // READ-THROUGH PROBES, ANSWERED THE NEXT CYCLE
  input  logic                probe_enable,
  input  logic [SET_BITS-1:0] probe_set,
  input  logic [1:0]          probe_word [PROBES],
  output logic                pending_valid [PROBES],
  output logic [63:0]         pending_data [PROBES],

  // MERGE PROBE, ONE CYCLE AHEAD OF THE ENQUEUE
  input  logic                merge_enable,
  input  logic [SET_BITS-1:0] merge_set,
  input  logic [1:0]          merge_word,

  // ENQUEUE
  input  logic                enqueue_valid,
  input  logic [SET_BITS-1:0] enqueue_set,
  input  logic [1:0]          enqueue_word,
  input  logic [63:0]         enqueue_data,

  // DRAIN
  input  logic                drain_stop,
  input  logic [3:0]          word_busy,
  output logic                drain_valid,
  output logic [1:0]          drain_word,
  output logic [SET_BITS-1:0] drain_set,
  output logic [63:0]         drain_data,

  output logic [4:0]          used
);

  logic [DEPTH-1:0]    valid;
  logic [1:0]          word [DEPTH];
  logic [SET_BITS-1:0] set [DEPTH];
  logic [63:0]         data [DEPTH];

  // PROBES
  logic [DEPTH-1:0] probe_match [PROBES];
  logic [DEPTH-1:0] probe_match_q [PROBES];
  logic [DEPTH-1:0] same_set;

  for (genvar i = 0; i < DEPTH; i++) begin : g_same_set
    assign same_set[i] = valid[i] && (set[i] == probe_set);
  end

  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      assign probe_match[p][i] = same_set[i] && (word[i] == probe_word[p]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        probe_match_q[p] <= '0;
      else if (probe_enable)
        probe_match_q[p] <= probe_match[p];
    end

    always_comb begin
      pending_data[p] = '0;
      for (int i = 0; i < DEPTH; i++)
        pending_data[p] = pending_data[p] | ({64{probe_match_q[p][i]}} & data[i]);
    end

    assign pending_valid[p] = |probe_match_q[p];
  end

  // MERGE TARGET
  logic [DEPTH-1:0] merge_match;
  logic [DEPTH-1:0] merge_match_q;
  logic [DEPTH-1:0] merge_target;

  for (genvar i = 0; i < DEPTH; i++) begin : g_merge
    assign merge_match[i] = valid[i] && (set[i] == merge_set) && (word[i] == merge_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_match_q <= '0;
    else if (merge_enable)
      merge_match_q <= merge_match;
  end

  // A target drained since the probe is gone, so the word takes a free entry
  assign merge_target = merge_match_q & valid;

  // FREE ENTRY
  logic [DEPTH-1:0] free_first;

  always_comb begin
    free_first = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid[i])
        free_first = DEPTH'(1) << i;
  end

  logic [DEPTH-1:0] write_entry;

  assign write_entry = !enqueue_valid ? '0 : (|merge_target) ? merge_target : free_first;

  // DRAIN
  logic [DEPTH-1:0] drain_ready;
  logic [DEPTH-1:0] drain_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_drain_ready
    assign drain_ready[i] = valid[i] && !word_busy[word[i]];
  end

  always_comb begin
    drain_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (drain_ready[i])
        drain_entry = DEPTH'(1) << i;
  end

  always_comb begin
    drain_word = '0;
    drain_set = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_word = drain_word | ({2{drain_entry[i]}} & word[i]);
      drain_set = drain_set | ({SET_BITS{drain_entry[i]}} & set[i]);
      drain_data = drain_data | ({64{drain_entry[i]}} & data[i]);
    end
  end

  // The stop comes late in the cycle, so it only gates the chosen entry
  assign drain_valid = (|drain_entry) && !drain_stop;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]          stored_word;
    logic [SET_BITS-1:0] stored_set;
    logic [63:0]         stored_data;

    always_ff @(posedge entry_clk) begin
      stored_word <= enqueue_word;
      stored_set <= enqueue_set;
      stored_data <= enqueue_data;
    end

    assign word[i] = stored_word;
    assign set[i] = stored_set;
    assign data[i] = stored_data;

    // A word merged in the cycle that drains its entry stays pending
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid[i] <= 1'b0;
      else
        valid[i] <= (valid[i] && !(drain_entry[i] && !drain_stop)) || write_entry[i];
    end
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < DEPTH; i++)
      used = used + 5'(valid[i]);
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_valid |-> (|write_entry));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(merge_target));

endmodule
