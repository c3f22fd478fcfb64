// Sending end of a credit-based mesh channel, for requests and snoop responses.
class ha_mesh_sender;
  string name;
  int slots = 0;                     // buffer slots of the home, so the most credits it may return
  int credits = 0;
  int credits_seen = 0;
  longint first_credit_cycle = 0;
  logic [95:0] queue[$];
  bit paused = 0;
  longint sent_cycles[$];        // flits whose slot the home has not freed yet
  int free_bound = 0;                // cycles within which the home must free a slot, 0 for no bound
  ha_reference scoreboard;

  function new(string name, int slots, int free_bound, ha_reference scoreboard);
    this.name = name;
    this.slots = slots;
    this.free_bound = free_bound;
    this.scoreboard = scoreboard;
    restart();
  endfunction

  function void restart();
    credits = 0;
    credits_seen = 0;
    first_credit_cycle = -1;
    queue.delete();
    sent_cycles.delete();
    paused = 0;
  endfunction

  function void credit_pulse(longint cycle);
    credits++;
    credits_seen++;
    if (first_credit_cycle < 0)
      first_credit_cycle = cycle;
    if (credits > slots)
      scoreboard.fail($sformatf("%s: the home returned credit %0d, it has only %0d slots", name, credits, slots));
    if (credits_seen > slots && sent_cycles.size() > 0)
      void'(sent_cycles.pop_front());
  endfunction

  function void check_bound(longint cycle);
    if (free_bound > 0 && sent_cycles.size() > 0 && cycle - sent_cycles[0] > free_bound) begin
      scoreboard.fail($sformatf("%s: slot of the flit sent in cycle %0d not freed within %0d cycles", name,
                                sent_cycles[0], free_bound));
      void'(sent_cycles.pop_front());
    end
  endfunction

  function bit next(longint cycle, output logic [95:0] flit);
    flit = '0;
    if (paused || credits == 0 || queue.size() == 0)
      return 0;
    flit = queue.pop_front();
    credits--;
    sent_cycles.push_back(cycle);
    return 1;
  endfunction
endclass
