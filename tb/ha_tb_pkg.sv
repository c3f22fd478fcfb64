// Types, field helpers and the classes of the home agent testbench.
package ha_tb_pkg;
  import soapstone_pkg::*;

  // Snoops name a tracker entry in ENTRY_BITS bits, whatever the depth
  localparam int ENTRY_SLOTS = 1 << ENTRY_BITS;
  localparam int CORES = 2 * PAIRS;

  // FIELDS OF THE COMPLETION COUNT RULE
  localparam int COMPLETION_NUMBER_LSB = 29;   // 8 bits
  localparam int SNOOP_EXEMPT_BIT = 53;
  localparam int SNOOP_EXEMPT_CORE_LSB = 54;   // 6 bits
  localparam int SNOOP_COUNT_LSB = 60;         // 8 bits for core 2 * pair, then 8 for core 2 * pair + 1

  // SNOOP RULES OF THE CORES
  localparam int RULE_COUNT = 0;               // apply once the snoop's completion count is reached
  localparam int RULE_PAIR = 1;                // hold until the first response to the pair's own request

  // CACHE STATES
  localparam int CACHE_INVALID = 0;
  localparam int CACHE_SHARED = 1;
  localparam int CACHE_UNIQUE = 2;

  // REQUEST PROGRESS
  localparam int REQUEST_SENT = 0;
  localparam int REQUEST_COMPLETED = 1;
  localparam int REQUEST_RETRIED = 2;
  localparam int REQUEST_GRANTED = 3;

  // WHY A REQUEST WAITS
  localparam int WAIT_NONE = 0;
  localparam int WAIT_HEAD = 1;         // heads a snoop round of its own
  localparam int WAIT_LINE = 2;         // behind an earlier request for its line
  localparam int WAIT_SET = 3;          // behind an eviction in its set
  localparam int WAIT_OLDEST = 4;       // on the list of the bank's oldest entry
  localparam int WAIT_LOOSE = 5;        // the documents leave the reason free

  // OUTCOMES OF AN EVALUATION
  localparam int OUTCOME_COMPLETE = 0;
  localparam int OUTCOME_DOWNGRADE = 1; // SnpShared to the Unique holder
  localparam int OUTCOME_UPGRADE = 2;   // SnpInv to every sharer, the requester exempt in its own pair
  localparam int OUTCOME_EVICT = 3;     // miss on a full set

  // LINES, BANKS AND SETS
  function automatic int line_bank(logic [LINE_BITS-1:0] line);
    return int'(line[1:0] ^ tag_fold(line[37:10]));
  endfunction

  function automatic int line_set(logic [LINE_BITS-1:0] line);
    return int'(line[9:2]);
  endfunction

  function automatic int set_key(logic [LINE_BITS-1:0] line);
    return line_bank(line) * SETS + line_set(line);
  endfunction

  function automatic logic [LINE_BITS-1:0] make_line(int bank, int set, int tag);
    logic [TAG_BITS-1:0] tag_bits;
    logic [1:0] low;
    tag_bits = TAG_BITS'(tag);
    low = 2'(bank) ^ tag_fold(tag_bits);
    return {tag_bits, 8'(set), low};
  endfunction

  function automatic int count_pairs(logic [PAIRS-1:0] vector);
    return $countones(vector);
  endfunction

  // FLITS
  function automatic logic [95:0] request_flit(int opcode, int core, int txn, logic [LINE_BITS-1:0] line);
    logic [95:0] flit;
    flit = '0;
    flit[1:0] = 2'(opcode);
    flit[7:2] = 6'(core);
    flit[19:8] = 12'(txn);
    flit[63:20] = {line, 6'(core * 5 + txn)};
    return flit;
  endfunction

  // Names for messages; a conditional between two literals would pad the shorter one with blanks
  function automatic string snoop_name(bit invalidate);
    if (invalidate)
      return "SnpInv";
    return "SnpShared";
  endfunction

  function automatic int snoop_count(logic [95:0] snoop, int core);
    return int'(snoop[SNOOP_COUNT_LSB + 8 * (core % 2) +: 8]);
  endfunction

  // Counts are modulo 256 and fewer than 128 completions are ever in flight to one core
  function automatic bit count_reached(int received, int count);
    return ((received - count) & 255) < 128;
  endfunction

  function automatic logic [63:0] acknowledge_flit(logic [95:0] snoop, int opcode);
    logic [63:0] flit;
    flit = '0;
    flit[1:0] = 2'(opcode);
    flit[52:2] = snoop[52:2];
    return flit;
  endfunction

  `include "ha_request.sv"
  `include "ha_snoop.sv"
  `include "ha_reference.sv"
  `include "ha_mesh_sender.sv"
  `include "ha_mesh_receiver.sv"
  `include "ha_core_pairs.sv"
  `include "ha_traffic.sv"
  `include "ha_env.sv"
  `include "ha_axi_master.sv"
  `include "ha_tests.sv"
  `include "ha_directed_tests.sv"
  `include "ha_fairness_tests.sv"

endpackage
