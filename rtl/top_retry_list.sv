// Retry-list port: one access a cycle to the parked requests, Grant reads first, then replay reads, then parking.
module top_retry_list
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 epoch,

  // GRANT READS
  input  logic [NUM_BANKS-1:0]                 grant_read_request,
  input  logic [NUM_BANKS-1:0]                 grant_read_pending,    // from stored tokens alone
  input  logic [NUM_BANKS-1:0]                 token_arrival,         // Grant tokens alone
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] grant_read_index,
  input  logic [NUM_BANKS-1:0]                 grant_read_slot,
  output logic [NUM_BANKS-1:0]                 grant_read_grant,
  output logic [NUM_BANKS-1:0]                 grant_read_return,
  output logic                                 grant_read_return_slot,

  // REPLAY READS
  input  logic [NUM_BANKS-1:0]                 replay_read_request,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] replay_read_index,
  output logic [NUM_BANKS-1:0]                 replay_read_grant,
  output logic [NUM_BANKS-1:0]                 replay_read_return,

  output request_t                             read_request_word,
  output logic                                 error_valid,           // the word read holds another bank or epoch
  output logic [27:0]                          error_flit,

  // PARKING
  output logic                                 park_allowed,
  input  logic                                 park_valid,
  input  logic [INDEX_BITS-1:0]                park_index,
  input  request_t                             park_request,
  input  logic [1:0]                           park_bank,
  input  logic [ENTRY_BITS-1:0]                park_entry,
  input  logic                                 park_joined,

  // MACROS
  output logic                                 ram_enable,
  output logic                                 ram_write,
  output logic [INDEX_BITS-1:0]                ram_address,
  output logic [127:0]                         ram_write_data,
  input  logic [127:0]                         ram_read_data
);

  // CHOICE
  logic                  grant_read;
  logic                  replay_read;
  logic [1:0]            read_bank;
  logic [INDEX_BITS-1:0] read_index;

  always_comb begin
    grant_read_grant = '0;
    replay_read_grant = '0;
    read_bank = '0;
    read_index = '0;
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--)
      if (replay_read_request[bank]) begin
        replay_read_grant = '0;
        replay_read_grant[bank] = 1'b1;
        read_bank = 2'(bank);
        read_index = replay_read_index[bank];
      end
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--)
      if (grant_read_request[bank]) begin
        grant_read_grant = '0;
        grant_read_grant[bank] = 1'b1;
        read_bank = 2'(bank);
        read_index = grant_read_index[bank];
      end
    if (|grant_read_request)
      replay_read_grant = '0;
  end

  assign grant_read = |grant_read_request;
  assign replay_read = |replay_read_request;
  // Parking is decided early in the cycle, so it gives way to every token that arrives, whether or not the token
  // reads at once.
  assign park_allowed = !(|grant_read_pending) && !(|token_arrival) && !replay_read;

  // COMMAND REGISTER
  logic write_data_clk;

  always_ff @(posedge clk)
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= grant_read || replay_read || park_valid;
      ram_write <= park_valid && park_allowed;
    end

  always_ff @(posedge clk)
    ram_address <= park_allowed ? park_index : read_index;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (park_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  // Only the fields are registered. The word keeps the request flit's layout with its reserved and ignored
  // fields zero.
  request_t              write_request;
  logic [1:0]            write_bank;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write_epoch;
  logic                  write_joined;

  always_ff @(posedge write_data_clk) begin
    write_request <= park_request;
    write_bank <= park_bank;
    write_entry <= park_entry;
    write_epoch <= epoch;
    write_joined <= park_joined;
  end

  always_comb begin
    ram_write_data = '0;
    ram_write_data[REQ_OPCODE_LSB] = write_request.read_unique;
    ram_write_data[REQ_CORE_LSB +: CORE_BITS] = write_request.core;
    ram_write_data[REQ_TXN_LSB +: TXN_BITS] = write_request.txn;
    ram_write_data[REQ_ADDR_LSB + 6 +: LINE_BITS] = write_request.line;
    ram_write_data[PARK_BANK_LSB +: 2] = write_bank;
    ram_write_data[PARK_ENTRY_LSB +: ENTRY_BITS] = write_entry;
    ram_write_data[PARK_EPOCH_BIT] = write_epoch;
    ram_write_data[PARK_JOINED_BIT] = write_joined;
  end

  // READ RETURN
  // The macro samples the command a cycle after it is chosen and gives the word a cycle later.
  logic       command_grant;
  logic       command_replay;
  logic [1:0] command_bank;
  logic       command_slot;
  logic       data_grant;
  logic       data_replay;
  logic [1:0] data_bank;
  logic       data_slot;

  always_ff @(posedge clk)
    if (!reset_n) begin
      command_grant <= 1'b0;
      command_replay <= 1'b0;
      data_grant <= 1'b0;
      data_replay <= 1'b0;
    end else begin
      command_grant <= grant_read;
      command_replay <= replay_read && !grant_read;
      data_grant <= command_grant;
      data_replay <= command_replay;
    end

  always_ff @(posedge clk) begin
    command_bank <= read_bank;
    command_slot <= grant_read_slot[read_bank];
    data_bank <= command_bank;
    data_slot <= command_slot;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_return
    assign grant_read_return[bank] = data_grant && data_bank == 2'(bank);
    assign replay_read_return[bank] = data_replay && data_bank == 2'(bank);
  end

  assign grant_read_return_slot = data_slot;
  assign read_request_word.read_unique = ram_read_data[REQ_OPCODE_LSB];
  assign read_request_word.core = ram_read_data[REQ_CORE_LSB +: CORE_BITS];
  assign read_request_word.txn = ram_read_data[REQ_TXN_LSB +: TXN_BITS];
  assign read_request_word.line = ram_read_data[REQ_ADDR_LSB + 6 +: LINE_BITS];

  // WORD CHECK
  // Every word read for a Grant or a replay must have been parked by the same bank since the last core reset. A
  // word that was not is logged and used as read.
  logic [1:0] parked_bank;
  logic       parked_epoch;

  assign parked_bank = ram_read_data[PARK_BANK_LSB +: 2];
  assign parked_epoch = ram_read_data[PARK_EPOCH_BIT];
  assign error_valid = (data_grant || data_replay) && (parked_bank != data_bank || parked_epoch != epoch);
  assign error_flit = ram_read_data[27:0];

  // CHECKS
  park_only_when_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) park_valid |-> park_allowed && !grant_read);
  one_grant_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (grant_read_grant & (grant_read_grant - 4'd1)) == 4'd0);

endmodule
