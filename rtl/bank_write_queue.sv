// The bank's one write queue: every tag and sharer word written goes through it, at most one pending per word.
module bank_write_queue
  import soapstone_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // TAG READ-THROUGH, PROBED IN CYCLE 2
  input  logic                tag_probe,
  input  logic [SET_BITS-1:0] tag_probe_set,
  output logic                tag_pending_valid [4],
  output logic [63:0]         tag_pending_data [4],

  // SHARER READ-THROUGH AND MERGE, PROBED IN CYCLE 4
  input  logic                word_probe,
  input  logic [SET_BITS-1:0] word_probe_set,
  input  logic [1:0]          word_probe_word,
  output logic                sharer_pending_valid,
  output logic [63:0]         sharer_pending_data,

  // ENQUEUE IN CYCLE 5
  input  logic                enqueue_tag,
  input  logic                enqueue_sharer,
  input  logic [SET_BITS-1:0] enqueue_set,
  input  logic [1:0]          enqueue_word,
  input  logic [63:0]         enqueue_tag_data,
  input  logic [63:0]         enqueue_sharer_data,

  // DRAIN INTO IDLE MACROS
  input  logic                tag_busy,
  input  logic [3:0]          sharer_busy,
  output logic                tag_drain_valid,
  output logic [1:0]          tag_drain_word,
  output logic [SET_BITS-1:0] tag_drain_set,
  output logic [63:0]         tag_drain_data,
  output logic                sharer_drain_valid,
  output logic [1:0]          sharer_drain_word,
  output logic [SET_BITS-1:0] sharer_drain_set,
  output logic [63:0]         sharer_drain_data,

  // ROOM FOR THE OPERATIONS IN FLIGHT AND ONE MORE
  input  logic [1:0]          in_flight,
  output logic                room
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH / 2;

  logic [1:0]  tag_probe_word [4];
  logic [4:0]  tag_used;
  logic [4:0]  sharer_used;
  logic [1:0]  sharer_probe_word [1];
  logic        sharer_pending_valid_array [1];
  logic [63:0] sharer_pending_data_array [1];

  for (genvar k = 0; k < 4; k++) begin : g_tag_probe_word
    assign tag_probe_word[k] = 2'(k);
  end

  assign sharer_probe_word[0] = word_probe_word;
  assign sharer_pending_valid = sharer_pending_valid_array[0];
  assign sharer_pending_data = sharer_pending_data_array[0];

  // TAG WORDS
  bank_write_section #(
    .DEPTH  (DEPTH),
    .PROBES (4)
  ) u_tag_section (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .probe_enable  (tag_probe),
    .probe_set     (tag_probe_set),
    .probe_word    (tag_probe_word),
    .pending_valid (tag_pending_valid),
    .pending_data  (tag_pending_data),
    .merge_enable  (word_probe),
    .merge_set     (word_probe_set),
    .merge_word    (word_probe_word),
    .enqueue_valid (enqueue_tag),
    .enqueue_set   (enqueue_set),
    .enqueue_word  (enqueue_word),
    .enqueue_data  (enqueue_tag_data),
    .drain_stop    (tag_busy),
    .word_busy     (4'b0000),
    .drain_valid   (tag_drain_valid),
    .drain_word    (tag_drain_word),
    .drain_set     (tag_drain_set),
    .drain_data    (tag_drain_data),
    .used          (tag_used)
  );

  // SHARER WORDS
  bank_write_section #(
    .DEPTH  (DEPTH),
    .PROBES (1)
  ) u_sharer_section (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .probe_enable  (word_probe),
    .probe_set     (word_probe_set),
    .probe_word    (sharer_probe_word),
    .pending_valid (sharer_pending_valid_array),
    .pending_data  (sharer_pending_data_array),
    .merge_enable  (word_probe),
    .merge_set     (word_probe_set),
    .merge_word    (word_probe_word),
    .enqueue_valid (enqueue_sharer),
    .enqueue_set   (enqueue_set),
    .enqueue_word  (enqueue_word),
    .enqueue_data  (enqueue_sharer_data),
    .drain_stop    (1'b0),
    .word_busy     (sharer_busy),
    .drain_valid   (sharer_drain_valid),
    .drain_word    (sharer_drain_word),
    .drain_set     (sharer_drain_set),
    .drain_data    (sharer_drain_data),
    .used          (sharer_used)
  );

  // ROOM
  // Each operation in cycles 3 to 5 may still queue one word in each section.
  logic [4:0] needed;

  assign needed = 5'(in_flight) + 5'd1;
  assign room = (tag_used + needed <= 5'(DEPTH)) && (sharer_used + needed <= 5'(DEPTH));

endmodule
