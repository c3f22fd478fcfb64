// One request as the scoreboard follows it from the request pins to its last completion.
class ha_request;
  int id;
  int core;
  int pair;
  int opcode;                  // as sent, reserved codes included
  bit unique_request;
  int txn;
  logic [LINE_BITS-1:0] line;
  int bank;
  int set;

  int status;
  int wait_reason;
  bit response_seen;           // Comp or Retry seen at the pins
  bit response_retry;
  bit response_unique;
  bit decided;                 // checked against the reference in arrival order
  bit expected_unique;
  bit core_retried;            // the pair has taken its Retry
  int grant_key;               // bank and entry that sent the Grant
  bit grant_epoch;
  longint grant_ack_cycle;
  longint sent_cycle;
  longint response_cycle;
  longint grant_cycle;
  int epoch_period;            // core resets seen before it was sent

  function new(int id, int core, int opcode, int txn, logic [LINE_BITS-1:0] line);
    this.id = id;
    this.core = core;
    this.pair = core / 2;
    this.opcode = opcode;
    this.unique_request = opcode[0];
    this.txn = txn;
    this.line = line;
    this.bank = line_bank(line);
    this.set = line_set(line);
    status = REQUEST_SENT;
    wait_reason = WAIT_NONE;
    grant_cycle = -1;
    grant_ack_cycle = -1;
  endfunction

  function string describe();
    return $sformatf("request %0d (core %0d txn %0d %s line %h bank %0d set %0d)", id, core, txn,
                     unique_request ? "ReadUnique" : "ReadShared", line, bank, set);
  endfunction
endclass
