// Sizes and word layouts shared by the top's own modules.
package top_pkg;

  import soapstone_pkg::*;

  // QUEUE SIZES
  localparam int REQUEST_SLOTS = 8;         // request buffer, one mesh credit each
  localparam int RESPONSE_SLOTS = 8;        // snoop response buffer, one mesh credit each
  localparam int INFLIGHT_DEPTH = 8;        // completion slots a bank for lookups
  localparam int GRANT_SLOTS = 2;           // completion slots a bank for Grants, one release credit each
  localparam int SNOOP_SLOTS = 2;           // snoop egress slots a bank, one snoop credit each
  localparam int MESH_CREDIT_BITS = 5;      // the home holds at most 31 credits a channel

  // REQUEST AS HELD BY THE TOP
  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [TXN_BITS-1:0]  txn;
    logic [CORE_BITS-1:0] core;
    logic                 read_unique;
  } request_t;

  localparam int REQUEST_BITS = LINE_BITS + TXN_BITS + CORE_BITS + 1;

  // RETRY-LIST WORD
  // Bits 95:0 hold the parked request in the request flit's layout, with its reserved and ignored fields zero, so
  // the low macro holds bits 63:0 and the high macro the rest. The bank, the tracker entry and the epoch at parking
  // let every Grant and replay read check that it reads what it expects.
  localparam int PARK_BANK_LSB = 96;
  localparam int PARK_ENTRY_LSB = 98;
  localparam int PARK_EPOCH_BIT = 103;
  localparam int PARK_JOINED_BIT = 104;

  // BANK RESULT AS HELD BY THE TOP
  typedef struct packed {
    logic [1:0]            kind;
    logic                  grant_unique;
    logic [INDEX_BITS-1:0] index;
    logic                  join_list;
    logic [INDEX_BITS-1:0] tail;
    logic [ENTRY_BITS-1:0] entry;
    logic                  last;
    logic [ENTRY_BITS-1:0] source;
  } result_t;

  // REGISTER MAP
  localparam logic [31:0] BLOCK_ID = 32'h5348_4104;
  localparam logic [31:0] BLOCK_CONFIG = {8'd0, 12'(RETRY_ENTRIES), 4'(NUM_BANKS), 8'(VICTIM_DEPTH)};

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONFIG = 10'h001;
  localparam logic [9:0] REG_CTRL = 10'h002;
  localparam logic [9:0] REG_CLEAR = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_REQUESTS = 10'h008;
  localparam logic [9:0] REG_COMPS = 10'h009;
  localparam logic [9:0] REG_RETRIES = 10'h00A;
  localparam logic [9:0] REG_GRANTS = 10'h00B;
  localparam logic [9:0] REG_SNOOPS = 10'h00C;
  localparam logic [9:0] REG_ACKS = 10'h00D;
  localparam logic [9:0] REG_STALE_ACKS = 10'h00E;
  localparam logic [9:0] REG_GRANT_ACKS = 10'h00F;
  localparam logic [9:0] REG_ERROR_LOG = 10'h010;
  localparam logic [9:0] REG_ERROR_COUNT = 10'h011;

  // COUNTER ORDER
  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_COMPS = 1;
  localparam int COUNT_RETRIES = 2;
  localparam int COUNT_GRANTS = 3;
  localparam int COUNT_SNOOPS = 4;
  localparam int COUNT_ACKS = 5;
  localparam int COUNT_STALE_ACKS = 6;
  localparam int COUNT_GRANT_ACKS = 7;
  localparam int COUNT_ERRORS = 8;
  localparam int COUNTERS = 9;

  // ERROR CODES
  localparam logic [2:0] ERROR_REQUEST_OPCODE = 3'd1;
  localparam logic [2:0] ERROR_RESPONSE_OPCODE = 3'd2;
  localparam logic [2:0] ERROR_GRANT_ACK = 3'd3;
  localparam logic [2:0] ERROR_PARKED_WORD = 3'd4;
  localparam logic [2:0] ERROR_ACK_ENTRY = 3'd5;

endpackage
