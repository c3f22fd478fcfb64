// Types, field helpers and the classes of the home agent testbench.
package ha_tb_pkg;
  import soapstone_pkg::*;

  // Snoops name a tracker entry in ENTRY_BITS bits, whatever the depth
  localparam int ENTRY_SLOTS = 1 << ENTRY_BITS;

  // PAIR STATES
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
  localparam int OUTCOME_UPGRADE = 2;   // SnpInv to every other sharer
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

endpackage
