-- SIZES AND SWITCHES
const
  PAIRS : 2;
  LINES : 3;
  WAYS : 2;
  REQUESTS : 0;           -- requests issued in all, 0 for no limit
  ENTRIES : 2;
  EVICTION_JOIN : true;   -- a miss to a set with an eviction in flight joins that entry
  LIST_MATCHES : true;    -- an entry keeps matching until its list is empty
  DEFER_TO_COMPLETION : false;   -- a pair holds every snoop for a requested line until Comp or Grant
  GRANT_ACK_WAIT : true;   -- an entry holds its line and way and serves nobody until the GrantAck
  REPLAY_GRANT_MOVES : true;   -- a waiter's Grant moves its entry to the granted line and way

type
  Pair : scalarset(PAIRS);
  Line : scalarset(LINES);
  Way : scalarset(WAYS);
  Entry : 1..ENTRIES;
  EntryOrNone : 0..ENTRIES;
  Slot : 1..PAIRS;
  Count : 0..PAIRS;

  Opcode : enum { ReadShared, ReadUnique };
  Grade : enum { Invalid, Shared, Unique };
  Phase : enum { Idle, Sent, Retried };
  Response : enum { NoResponse, Comp, Retry };
  SnoopKind : enum { NoSnoop, SnpInv, SnpShared };
  RoundKind : enum { Evict, Upgrade, Downgrade };
  RoundStep : enum { NoRound, Snooping, Install, GrantReady, Granted };

  Request : record
    pair : Pair;
    opcode : Opcode;
    line : Line;
  end;

  Core : record
    holds : array [Line] of Grade;
    phase : Phase;
    opcode : Opcode;
    line : Line;
    inflight : boolean;
    response : Response;
    responseGrade : Grade;
    grant : boolean;
    grantGrade : Grade;
    deferred : SnoopKind;
  end;

  FilterWay : record
    grade : Grade;
    line : Line;
    sharers : array [Pair] of boolean;
  end;

  TrackerEntry : record
    valid : boolean;
    line : Line;
    kind : RoundKind;
    way : Way;
    incoming : Line;
    step : RoundStep;
    toSend : array [Pair] of boolean;
    awaiting : array [Pair] of boolean;
    granted : Pair;
    grantLine : Line;
    list : array [Slot] of Request;
    count : Count;
  end;

var
  issued : 0..REQUESTS;
  core : array [Pair] of Core;
  snoop : array [Pair] of array [Line] of SnoopKind;
  ack : array [Pair] of array [Line] of boolean;
  grantAck : array [Pair] of array [Line] of boolean;
  filter : array [Way] of FilterWay;
  tracker : array [Entry] of TrackerEntry;

-- FILTER QUERIES
function WayHolding(l : Line) : boolean;
begin
  return exists w : Way do filter[w].grade != Invalid & filter[w].line = l endexists;
end;

function WayBusy(w : Way; self : EntryOrNone) : boolean;
begin
  return exists e : Entry do e != self & tracker[e].valid & tracker[e].way = w endexists;
end;

function OthersShare(w : Way; p : Pair) : boolean;
begin
  return exists q : Pair do q != p & filter[w].sharers[q] endexists;
end;

function FreeWay() : boolean;
begin
  return exists w : Way do filter[w].grade = Invalid endexists;
end;

function VictimFree(self : EntryOrNone) : boolean;
begin
  return exists w : Way do !WayBusy(w, self) endexists;
end;

-- TRACKER QUERIES
-- An entry matches its own line and a hit on its way until its list is empty.
function Matches(e : Entry; l : Line) : boolean;
begin
  return tracker[e].valid
       & (LIST_MATCHES | tracker[e].step != NoRound)
       & (tracker[e].line = l
          | (filter[tracker[e].way].grade != Invalid & filter[tracker[e].way].line = l));
end;

function MatchLine(l : Line; self : EntryOrNone) : EntryOrNone;
begin
  for e : Entry do
    if e != self & Matches(e, l) then
      return e;
    end;
  end;
  return 0;
end;

function EvictionInFlight(self : EntryOrNone) : EntryOrNone;
begin
  for e : Entry do
    if e != self & tracker[e].valid & tracker[e].step != NoRound & tracker[e].step != Granted & tracker[e].kind = Evict then
      return e;
    end;
  end;
  return 0;
end;

function OldestOther(self : EntryOrNone) : EntryOrNone;
begin
  for e : Entry do
    if e != self & tracker[e].valid then
      return e;
    end;
  end;
  return 0;
end;

function FreeEntry() : EntryOrNone;
begin
  for e : Entry do
    if !tracker[e].valid then
      return e;
    end;
  end;
  return 0;
end;

-- A GrantAck names its entry on the home. The model finds the entry by pair and
-- granted line, which is the same entry.
function GrantedTo(p : Pair; l : Line) : EntryOrNone;
begin
  for e : Entry do
    if tracker[e].valid & tracker[e].step = Granted & tracker[e].granted = p & tracker[e].grantLine = l then
      return e;
    end;
  end;
  return 0;
end;

-- MESSAGES FROM THE HOME
procedure SendFirst(p : Pair; response : Response; g : Grade);
begin
  if core[p].response != NoResponse then
    error "second response in the completion channel";
  end;
  core[p].response := response;
  if response = Comp then
    core[p].responseGrade := g;
  end;
end;

procedure SendGrant(p : Pair; g : Grade);
begin
  if core[p].grant then
    error "second grant in the completion channel";
  end;
  core[p].grant := true;
  core[p].grantGrade := g;
end;

-- WAITING LISTS
procedure Append(e : Entry; r : Request);
begin
  assert tracker[e].count < PAIRS "waiting list overflow";
  tracker[e].count := tracker[e].count + 1;
  tracker[e].list[tracker[e].count] := r;
end;

procedure Release(e : Entry);
begin
  for i : Entry do
    if i >= e & i < ENTRIES then
      tracker[i] := tracker[i + 1];
    end;
  end;
  undefine tracker[ENTRIES];
  tracker[ENTRIES].valid := false;
  tracker[ENTRIES].count := 0;
end;

procedure PopHead(e : Entry);
begin
  for i : Slot do
    if i < PAIRS then
      tracker[e].list[i] := tracker[e].list[i + 1];
    end;
  end;
  undefine tracker[e].list[PAIRS];
  tracker[e].count := tracker[e].count - 1;
end;

procedure Follow(e : Entry);
begin
  tracker[e].step := NoRound;
  undefine tracker[e].granted;
  undefine tracker[e].grantLine;
  if tracker[e].count = 0 then
    Release(e);
  end;
end;

-- The head leaves the list with its Grant. The entry keeps the granted line
-- and its way until the GrantAck, then serves the next waiter.
procedure GrantSent(e : Entry; r : Request);
begin
  PopHead(e);
  tracker[e].granted := r.pair;
  tracker[e].grantLine := r.line;
  tracker[e].step := Granted;
  if !GRANT_ACK_WAIT then
    Follow(e);
  end;
end;

-- ROUND START
procedure StartRound(e : Entry; r : Request; w : Way; kind : RoundKind);
begin
  tracker[e].step := Snooping;
  tracker[e].kind := kind;
  tracker[e].way := w;
  tracker[e].line := filter[w].line;
  undefine tracker[e].incoming;
  if kind = Evict then
    tracker[e].incoming := r.line;
  end;

  for q : Pair do
    tracker[e].awaiting[q] := false;
    tracker[e].toSend[q] := filter[w].sharers[q] & (kind = Evict | q != r.pair);
  end;

  if !(exists q : Pair do tracker[e].toSend[q] endexists) then
    tracker[e].step := Install;
  end;
end;

-- REQUEST EVALUATION
-- A fresh request gets Comp or Retry. A waiter served by entry self gets Grant,
-- moves to another entry's list, or makes self start a round for it.
procedure Complete(r : Request; w : Way; g : Grade; fresh : boolean; self : EntryOrNone);
begin
  if fresh then
    for e : Entry do
      for i : Slot do
        if tracker[e].valid & i <= tracker[e].count then
          if tracker[e].line = r.line & tracker[e].list[i].line = r.line then
            error "fresh request passes a waiter for its entry's line";
          end;
        end;
      end;
    end;
    SendFirst(r.pair, Comp, g);
  else
    SendGrant(r.pair, g);
    if REPLAY_GRANT_MOVES then
      tracker[self].line := r.line;
      tracker[self].way := w;
    end;
    GrantSent(self, r);
  end;
end;

procedure Park(r : Request; e : Entry; fresh : boolean; self : EntryOrNone);
begin
  Append(e, r);
  if fresh then
    SendFirst(r.pair, Retry, Invalid);
  else
    PopHead(self);
    if tracker[self].count = 0 then
      Release(self);
    end;
  end;
end;

procedure NeedsRound(r : Request; w : Way; kind : RoundKind; fresh : boolean; self : EntryOrNone);
var
  e : EntryOrNone;
begin
  if fresh then
    e := FreeEntry();
    if e = 0 then
      Park(r, 1, fresh, self);
    else
      tracker[e].valid := true;
      tracker[e].count := 0;
      Append(e, r);
      StartRound(e, r, w, kind);
      SendFirst(r.pair, Retry, Invalid);
    end;
  else
    StartRound(self, r, w, kind);
  end;
end;

procedure Evaluate(r : Request; victim : Way; fresh : boolean; self : EntryOrNone);
var
  m : EntryOrNone;
begin
  m := MatchLine(r.line, self);
  if m != 0 then
    Park(r, m, fresh, self);
    return;
  end;

  for w : Way do
    if filter[w].grade != Invalid & filter[w].line = r.line then
      if r.opcode = ReadShared then
        if filter[w].grade = Shared then
          filter[w].sharers[r.pair] := true;
          Complete(r, w, Shared, fresh, self);
        elsif !OthersShare(w, r.pair) then
          Complete(r, w, Unique, fresh, self);
        else
          NeedsRound(r, w, Downgrade, fresh, self);
        end;
      else
        if !OthersShare(w, r.pair) then
          filter[w].grade := Unique;
          filter[w].sharers[r.pair] := true;
          Complete(r, w, Unique, fresh, self);
        else
          NeedsRound(r, w, Upgrade, fresh, self);
        end;
      end;
      return;
    end;
  end;

  -- miss
  if EVICTION_JOIN then
    m := EvictionInFlight(self);
    if m != 0 then
      Park(r, m, fresh, self);
      return;
    end;
  end;

  for w : Way do
    if filter[w].grade = Invalid then
      filter[w].line := r.line;
      for q : Pair do
        filter[w].sharers[q] := (q = r.pair);
      end;
      if r.opcode = ReadShared then
        filter[w].grade := Shared;
        Complete(r, w, Shared, fresh, self);
      else
        filter[w].grade := Unique;
        Complete(r, w, Unique, fresh, self);
      end;
      return;
    end;
  end;

  if !VictimFree(self) then
    m := OldestOther(self);
    assert m != 0 "full set with no transaction";
    Park(r, m, fresh, self);
    return;
  end;

  assert !WayBusy(victim, self) "victim way has a transaction";
  NeedsRound(r, victim, Evict, fresh, self);
end;

function CoreRequest(p : Pair) : Request;
var
  r : Request;
begin
  r.pair := p;
  r.opcode := core[p].opcode;
  r.line := core[p].line;
  return r;
end;

function NeedsVictim(r : Request; self : EntryOrNone) : boolean;
begin
  return MatchLine(r.line, self) = 0
       & !WayHolding(r.line)
       & !(EVICTION_JOIN & EvictionInFlight(self) != 0)
       & !FreeWay()
       & VictimFree(self);
end;

-- CORE PAIRS
procedure Apply(p : Pair; l : Line; kind : SnoopKind);
begin
  if kind = SnpInv then
    core[p].holds[l] := Invalid;
  elsif core[p].holds[l] = Unique then
    core[p].holds[l] := Shared;
  end;

  if ack[p][l] then
    error "second acknowledge for one line from one pair";
  end;
  ack[p][l] := true;
end;

ruleset p : Pair; l : Line; op : Opcode do
  rule "pair sends request"
    core[p].phase = Idle
    & (core[p].holds[l] = Invalid | (core[p].holds[l] = Shared & op = ReadUnique))
    & (REQUESTS = 0 | issued < REQUESTS)
  ==>
  begin
    if REQUESTS != 0 then
      issued := issued + 1;
    end;
    core[p].phase := Sent;
    core[p].opcode := op;
    core[p].line := l;
    core[p].inflight := true;
  end;
end;

ruleset p : Pair; l : Line do
  rule "pair drops line silently"
    core[p].holds[l] != Invalid
    & !(core[p].phase != Idle & core[p].line = l)
  ==>
  begin
    core[p].holds[l] := Invalid;
  end;
end;

ruleset p : Pair do
  rule "pair takes first response"
    core[p].response != NoResponse
  ==>
  begin
    if core[p].phase != Sent | core[p].inflight then
      error "response that the pair does not expect";
    end;

    if core[p].response = Comp then
      core[p].holds[core[p].line] := core[p].responseGrade;
      if core[p].deferred != NoSnoop then
        Apply(p, core[p].line, core[p].deferred);
      end;
      core[p].phase := Idle;
      undefine core[p].opcode;
      undefine core[p].line;
    else
      core[p].phase := Retried;
      if core[p].deferred != NoSnoop then
        Apply(p, core[p].line, core[p].deferred);
      end;
    end;
    core[p].deferred := NoSnoop;

    core[p].response := NoResponse;
    undefine core[p].responseGrade;
  end;
end;

ruleset p : Pair do
  rule "pair takes grant"
    core[p].grant & core[p].response = NoResponse
  ==>
  begin
    if core[p].phase != Retried then
      error "grant that the pair does not expect";
    end;

    core[p].holds[core[p].line] := core[p].grantGrade;
    if grantAck[p][core[p].line] then
      error "second GrantAck for one line from one pair";
    end;
    grantAck[p][core[p].line] := true;
    core[p].phase := Idle;
    undefine core[p].opcode;
    undefine core[p].line;
    core[p].grant := false;
    undefine core[p].grantGrade;
  end;
end;

-- A pair holds a snoop for its requested line until the first response, and
-- after a Retry applies snoops for that line at once.
ruleset p : Pair; l : Line do
  rule "pair takes snoop"
    snoop[p][l] != NoSnoop
    & (!DEFER_TO_COMPLETION | !(core[p].phase != Idle & core[p].line = l))
  ==>
  begin
    if core[p].phase = Sent & core[p].line = l then
      if core[p].deferred != NoSnoop then
        error "second snoop held by one pair";
      end;
      core[p].deferred := snoop[p][l];
    else
      Apply(p, l, snoop[p][l]);
    end;
    snoop[p][l] := NoSnoop;
  end;
end;

-- HOME
ruleset p : Pair; victim : Way do
  rule "home takes request"
    core[p].inflight
    & !(NeedsVictim(CoreRequest(p), 0) & WayBusy(victim, 0))
  ==>
  begin
    core[p].inflight := false;
    Evaluate(CoreRequest(p), victim, true, 0);
  end;
end;

ruleset e : Entry; q : Pair do
  rule "home sends snoop"
    tracker[e].valid & tracker[e].step = Snooping & tracker[e].toSend[q]
  ==>
  begin
    if snoop[q][tracker[e].line] != NoSnoop then
      error "second snoop for one line to one pair";
    end;

    if tracker[e].kind = Downgrade then
      snoop[q][tracker[e].line] := SnpShared;
    else
      snoop[q][tracker[e].line] := SnpInv;
    end;

    tracker[e].toSend[q] := false;
    tracker[e].awaiting[q] := true;
  end;
end;

ruleset q : Pair; l : Line do
  rule "home takes acknowledge"
    ack[q][l]
  ==>
  var
    e : EntryOrNone;
  begin
    e := 0;
    for f : Entry do
      if tracker[f].valid & tracker[f].step = Snooping & tracker[f].line = l & tracker[f].awaiting[q] then
        e := f;
      end;
    end;

    if e = 0 then
      error "acknowledge that the home does not expect";
    end;

    tracker[e].awaiting[q] := false;
    if !(exists s : Pair do tracker[e].toSend[s] | tracker[e].awaiting[s] endexists) then
      tracker[e].step := Install;
    end;

    ack[q][l] := false;
  end;
end;

ruleset q : Pair; l : Line do
  rule "home takes GrantAck"
    grantAck[q][l]
  ==>
  var
    e : EntryOrNone;
  begin
    if GRANT_ACK_WAIT then
      e := GrantedTo(q, l);
      if e = 0 then
        error "GrantAck that the home does not expect";
      end;
      Follow(e);
    end;

    grantAck[q][l] := false;
  end;
end;

ruleset e : Entry do
  rule "home installs"
    tracker[e].valid & tracker[e].step = Install
  ==>
  var
    w : Way;
    p : Pair;
  begin
    w := tracker[e].way;
    p := tracker[e].list[1].pair;

    if tracker[e].kind = Evict then
      filter[w].line := tracker[e].incoming;
      for q : Pair do
        filter[w].sharers[q] := (q = p);
      end;
      if tracker[e].list[1].opcode = ReadShared then
        filter[w].grade := Shared;
      else
        filter[w].grade := Unique;
      end;
    elsif tracker[e].kind = Upgrade then
      filter[w].grade := Unique;
      for q : Pair do
        filter[w].sharers[q] := (q = p);
      end;
    else
      filter[w].grade := Shared;
      filter[w].sharers[p] := true;
    end;

    tracker[e].step := GrantReady;
  end;
end;

ruleset e : Entry do
  rule "home sends grant"
    tracker[e].valid & tracker[e].step = GrantReady
  ==>
  var
    r : Request;
  begin
    r := tracker[e].list[1];
    undefine tracker[e].kind;
    undefine tracker[e].incoming;
    for q : Pair do
      tracker[e].toSend[q] := false;
      tracker[e].awaiting[q] := false;
    end;

    if r.opcode = ReadShared then
      SendGrant(r.pair, Shared);
    else
      SendGrant(r.pair, Unique);
    end;

    GrantSent(e, r);
  end;
end;

ruleset e : Entry; victim : Way do
  rule "home serves next waiter"
    tracker[e].valid & tracker[e].step = NoRound & tracker[e].count > 0
    & !(NeedsVictim(tracker[e].list[1], e) & WayBusy(victim, e))
  ==>
  begin
    Evaluate(tracker[e].list[1], victim, false, e);
  end;
end;

-- START STATE
startstate
begin
  issued := 0;
  for p : Pair do
    for l : Line do
      core[p].holds[l] := Invalid;
      snoop[p][l] := NoSnoop;
      ack[p][l] := false;
      grantAck[p][l] := false;
    end;
    core[p].phase := Idle;
    undefine core[p].opcode;
    undefine core[p].line;
    core[p].inflight := false;
    core[p].response := NoResponse;
    undefine core[p].responseGrade;
    core[p].grant := false;
    undefine core[p].grantGrade;
    core[p].deferred := NoSnoop;
  end;

  for w : Way do
    filter[w].grade := Invalid;
    undefine filter[w].line;
    for q : Pair do
      filter[w].sharers[q] := false;
    end;
  end;

  for e : Entry do
    undefine tracker[e];
    tracker[e].valid := false;
    tracker[e].count := 0;
  end;
end;

-- OWNERSHIP
invariant "unique holder is the only holder"
  forall l : Line do forall p : Pair do
    core[p].holds[l] = Unique
    -> forall q : Pair do q = p | core[q].holds[l] = Invalid endforall
  endforall endforall;

invariant "filter covers every holder"
  forall l : Line do forall p : Pair do
    core[p].holds[l] != Invalid
    -> exists w : Way do filter[w].grade != Invalid & filter[w].line = l & filter[w].sharers[p] endexists
  endforall endforall;

invariant "unique holder is unique in the filter"
  forall l : Line do forall p : Pair do
    core[p].holds[l] = Unique
    -> exists w : Way do filter[w].grade = Unique & filter[w].line = l endexists
  endforall endforall;

-- Comp and Grant leave only after the filter holds their outcome.
invariant "filter covers every completion in flight"
  forall p : Pair do
    ((core[p].response = Comp) | core[p].grant)
    -> exists w : Way do filter[w].grade != Invalid & filter[w].line = core[p].line & filter[w].sharers[p] endexists
  endforall;

invariant "unique way has one sharer"
  forall w : Way do
    filter[w].grade = Unique
    -> forall p : Pair do forall q : Pair do
         (filter[w].sharers[p] & filter[w].sharers[q]) -> p = q
       endforall endforall
  endforall;

invariant "no line in two ways of a set"
  forall v : Way do forall w : Way do
    (v != w & filter[v].grade != Invalid & filter[w].grade != Invalid) -> filter[v].line != filter[w].line
  endforall endforall;

-- PROGRESS
ruleset p : Pair do
  liveness "every request completes"
    core[p].phase = Idle;
end;
