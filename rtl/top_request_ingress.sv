// Request ingress: the pin register, the request buffer and the bank of the oldest request.
module top_request_ingress
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 start,            // banks ready: hand out the initial credits
  input  logic                 ready,

  input  logic                 mesh_req_valid,
  input  logic [63:0]          mesh_req_flit,
  output logic                 mesh_req_credit,

  input  logic [NUM_BANKS-1:0] bank_accept,      // bank can take a new request this cycle
  input  logic                 index_available,  // a retry-list entry is free

  output logic                 request_take,
  output logic [1:0]           request_bank,
  output request_t             request,

  output logic                 error_valid,
  output logic [27:0]          error_flit
);

  localparam int SLOT_BITS = REQUEST_BITS + 2;

  // PIN REGISTER
  logic        arrival_valid;
  logic [63:0] arrival_flit;

  always_ff @(posedge clk)
    if (!reset_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= mesh_req_valid;

  always_ff @(posedge clk)
    arrival_flit <= mesh_req_flit;

  request_t             arrival;
  logic [1:0]           arrival_bank;
  logic [SLOT_BITS-1:0] arrival_word;

  assign arrival.read_unique = arrival_flit[REQ_OPCODE_LSB];
  assign arrival.core = arrival_flit[REQ_CORE_LSB +: CORE_BITS];
  assign arrival.txn = arrival_flit[REQ_TXN_LSB +: TXN_BITS];
  assign arrival.line = arrival_flit[REQ_ADDR_LSB + 6 +: LINE_BITS];
  assign arrival_bank = arrival.line[1:0] ^ tag_fold(arrival.line[LINE_BITS-1 -: TAG_BITS]);
  assign arrival_word = {arrival_bank, arrival};

  // Opcodes 2 and 3 are logged and then handled by their bit 0
  assign error_valid = arrival_valid && arrival_flit[REQ_OPCODE_LSB + 1];
  assign error_flit = arrival_flit[27:0];

  // REQUEST BUFFER
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  logic                 push;
  logic                 pop;
  logic [SLOT_BITS-1:0] slot_word [REQUEST_SLOTS];

  for (genvar slot = 0; slot < REQUEST_SLOTS; slot++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      word <= arrival_word;

    assign slot_word[slot] = word;
  end

  // OLDEST REQUEST
  logic                 head_valid;
  logic [SLOT_BITS-1:0] head_word;

  assign head_valid = count != 4'd0 || arrival_valid;
  assign head_word = (count != 4'd0) ? slot_word[read_pointer] : arrival_word;
  assign request_bank = head_word[SLOT_BITS-1 -: 2];
  assign request = head_word[REQUEST_BITS-1:0];

  assign request_take = head_valid && ready && index_available && bank_accept[request_bank];
  assign push = arrival_valid && !(count == 4'd0 && request_take);
  assign pop = request_take && count != 4'd0;

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end

  // CREDITS
  top_credit_return #(
    .INITIAL (REQUEST_SLOTS),
    .WIDTH   (4)
  ) u_credit (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start),
    .slot_freed (request_take),
    .credit     (mesh_req_credit)
  );

  // CHECKS
  buffer_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) push |-> count != 4'(REQUEST_SLOTS) || pop);

endmodule
