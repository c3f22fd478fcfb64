// Links of the retry list: one 8-bit flop word an entry, threading both the waiting lists and the free list.
module top_link_array
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  output logic                  init_done,

  // ALLOCATION AT INGRESS
  input  logic                  allocate,
  output logic [INDEX_BITS-1:0] free_head,
  output logic                  index_available,
  output logic [8:0]            used,

  // LIST WORK OF THE PROCESSED RESULT
  input  logic                  free_valid,       // push the entry onto the free list
  input  logic                  join_valid,       // link[join_tail] = index
  input  logic [INDEX_BITS-1:0] join_tail,
  input  logic [INDEX_BITS-1:0] index,
  output logic [INDEX_BITS-1:0] next_index        // link[index], read before this cycle's write
);

  logic [INDEX_BITS-1:0] link [RETRY_ENTRIES];
  logic [INDEX_BITS-1:0] free_second;      // link[free_head] while two or more entries are free
  logic [INDEX_BITS-1:0] second_link;
  logic [INDEX_BITS-1:0] init_pointer;

  // WRITE PORT
  // After reset the free list is threaded 0, 1, 2 .. 255 while the banks clear their filters. Its first two
  // entries are held in registers, so a push writes a register's value and never waits for a read.
  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_address;
  logic [INDEX_BITS-1:0] write_data;

  always_comb begin
    write_valid = 1'b1;
    write_address = init_pointer;
    write_data = init_pointer + 8'd1;
    if (init_done) begin
      write_valid = join_valid || free_valid;
      write_address = index;
      write_data = join_valid ? index : (allocate ? free_second : free_head);
      if (join_valid)
        write_address = join_tail;
    end
  end

  for (genvar entry = 0; entry < RETRY_ENTRIES; entry++) begin : g_entry
    logic                  entry_clk;
    logic [INDEX_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_address == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= write_data;

    assign link[entry] = word;
  end

  // READ PORTS
  assign second_link = link[free_second];
  assign next_index = link[index];

  // FREE LIST
  // The count is prepared for both values of allocate, which settles late in the cycle.
  logic [8:0] used_kept;
  logic [8:0] used_grown;

  assign used_kept = used - 9'(free_valid);
  assign used_grown = used_kept + 9'd1;

  always_ff @(posedge clk)
    if (!reset_n) begin
      init_pointer <= '0;
      init_done <= 1'b0;
      free_head <= '0;
      free_second <= 8'd1;
      used <= '0;
    end else begin
      if (!init_done) begin
        init_pointer <= init_pointer + 8'd1;
        init_done <= init_pointer == 8'(RETRY_ENTRIES - 1);
      end
      if (free_valid) begin
        free_head <= index;
        if (!allocate)
          free_second <= free_head;
      end else if (allocate) begin
        free_head <= free_second;
        free_second <= second_link;
      end
      if (allocate)
        used <= used_grown;
      else
        used <= used_kept;
    end

  assign index_available = init_done && used != 9'(RETRY_ENTRIES);

  // CHECKS
  one_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(join_valid && free_valid));
  allocate_when_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) allocate |-> index_available);
  free_when_used: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) free_valid |-> used != 9'd0 || allocate);

endmodule
