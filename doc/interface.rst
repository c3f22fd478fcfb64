Soapstone-HA interface
======================

Soapstone-HA is the snoop-filter home agent of one mesh stop. It receives read requests from the 64 cores over the
mesh, tracks in its filter which pairs of cores may hold each line homed at this stop, and answers every request with
a completion. When a request needs other pairs to give up or share a line, the home snoops them, tells the requester
to wait with a Retry response, and sends a Grant once every acknowledge is back and the filter holds the new state.
This note gives everything that is seen at the ports and registers, so that the block can be verified from it.

Ports
-----

All mesh ports and the test ports are on ``clk``. The AXI4-Lite ports are on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 1.000 ns (1.0 GHz)
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 2.000 ns (500 MHz), from the same source as ``clk``; each rising edge coincides with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, synchronized to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - AXI-domain reset, active low, synchronized to ``axi_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Held high in test; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Scan chains: 0 to 15 through a bank chain and then top flops, 16 to 18 top flops on ``clk``, 19 the ``axi_clk`` flops
   * - ``mesh_req_valid``, ``mesh_req_flit``
     - in
     - 1, 96
     - Request channel
   * - ``mesh_req_credit``
     - out
     - 1
     - One-cycle pulse for each request buffer slot freed
   * - ``mesh_snp_valid``, ``mesh_snp_flit``
     - out
     - 1, 96
     - Snoop channel
   * - ``mesh_snp_credit``
     - in
     - 1
     - One-cycle pulse from the mesh stop for each snoop buffer slot freed
   * - ``mesh_srsp_valid``, ``mesh_srsp_flit``
     - in
     - 1, 64
     - Snoop response channel
   * - ``mesh_srsp_credit``
     - out
     - 1
     - One-cycle pulse for each snoop response buffer slot freed
   * - ``mesh_cmp_valid``, ``mesh_cmp_flit``
     - out
     - 1, 64
     - Grant and completion channel
   * - ``mesh_cmp_credit``
     - in
     - 1
     - One-cycle pulse from the mesh stop for each completion buffer slot freed
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave: 12-bit address, 32-bit data, ``awprot`` and ``arprot`` ignored

Lines and banks
---------------

Physical addresses are 44 bits and lines are 64 bytes. The line address ``line[37:0]`` is ``addr[43:6]``. The filter is
split over four banks by line address, and each bank holds 256 sets of 8 ways.

- The set index is ``line[9:2]``.
- The tag is ``line[37:10]`` (28 bits).
- The bank is ``line[1:0] ^ fold(tag)``, where ``fold`` is the XOR of the fourteen 2-bit groups of the tag
  (``tag[1:0] ^ tag[3:2] ^ ... ^ tag[27:26]``).

Lines that differ only in ``line[1:0]`` therefore go to four different banks. The bank and the tag give ``line[1:0]``
back, so a bank stores no more than the tag.

Flits
-----

Reserved fields are sent as zero and ignored on receipt.

Request (``mesh_req_flit``, 96 bits)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 1:0
        - Opcode: 0 ReadShared, 1 ReadUnique, 2 and 3 reserved
      * - 7:2
        - Requesting core (0 to 63); its pair is ``core[5:1]``
      * - 19:8
        - Transaction identifier, returned in the completion
      * - 63:20
        - Physical address ``addr[43:0]``; bits 5:0 are ignored
      * - 95:64
        - Reserved

Completion (``mesh_cmp_flit``, 64 bits)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 1:0
        - Opcode: 0 Comp, 1 Retry, 2 Grant, 3 never sent
      * - 7:2
        - Destination core, the requester
      * - 19:8
        - Transaction identifier of the request
      * - 20
        - Granted state for Comp and Grant: 0 Shared, 1 Unique; 0 for Retry
      * - 22:21
        - Grant only, zero in Comp and Retry: bank of the tracker entry that sent it
      * - 27:23
        - Grant only, zero in Comp and Retry: that tracker entry
      * - 28
        - Grant only, zero in Comp and Retry: epoch
      * - 36:29
        - Number: completions sent to the destination core before this one, modulo 256
      * - 63:37
        - Reserved

Snoop (``mesh_snp_flit``, 96 bits)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 1:0
        - Opcode: 0 SnpShared, 1 SnpInv
      * - 6:2
        - Target core pair
      * - 44:7
        - Line address ``line[37:0]``
      * - 46:45
        - Bank
      * - 51:47
        - Victim tracker entry
      * - 52
        - Epoch
      * - 53
        - Exempt: the snoop goes to the requester's own pair for the requester's line, and the exempt core takes no
          action on it
      * - 59:54
        - Exempt core, when bit 53 is set; zero otherwise
      * - 67:60
        - Completion count of core ``2 * pair``: completions sent to that core before this snoop, modulo 256
      * - 75:68
        - Completion count of core ``2 * pair + 1``, likewise
      * - 95:76
        - Reserved

Snoop response (``mesh_srsp_flit``, 64 bits)
   The pair that took a snoop answers it with exactly one acknowledge, which copies bits 52:2 of the snoop. The core
   that took a Grant answers it with exactly one GrantAck, which carries its pair and copies the Grant's bank, entry and
   epoch.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 1:0
        - Opcode: 0 acknowledge, 1 GrantAck; 2 and 3 reserved (logged, then taken as an acknowledge)
      * - 6:2
        - Pair
      * - 44:7
        - Acknowledge: the snoop's line; GrantAck: zero
      * - 46:45
        - Bank
      * - 51:47
        - Tracker entry
      * - 52
        - Epoch
      * - 63:53
        - Reserved

Credits
-------

Each mesh channel is credit based. A sender may send one flit a cycle (valid high for one cycle with the flit) while it
holds a credit, and spends one credit on each flit. The receiver returns one credit, as a one-cycle pulse, for each flit
that it has taken out of its buffer. Every sender starts with no credits after a reset.

- The home's request buffer and snoop response buffer have 8 slots each. Once a core-domain reset has ended and every
  bank has cleared its filter, the home pulses ``mesh_req_credit`` and ``mesh_srsp_credit`` once for each slot, one a
  cycle. A flit that arrives without a credit is a protocol error of the sender and is not defined.
- For the snoop and completion channels the mesh stop is the receiver. It returns its initial credits as pulses on
  ``mesh_snp_credit`` and ``mesh_cmp_credit`` from the fifth rising edge of ``clk`` after ``rst_n`` rises, and more
  later. Pulses before that edge may be lost. The home holds at most 31 credits a channel; pulses beyond that are a
  protocol error of the mesh stop.
- The home takes a request out of its buffer only when it holds a free retry-list entry for it, so when all 256 entries
  are in use the home stops returning request credits.
- Snoop responses (acknowledges and GrantAcks) are always taken. A snoop response buffer slot is freed within a few
  cycles whatever the other channels do.
- The completion channel delivers the flits from the home to one core in the order in which they were sent, so a Retry
  always arrives before its Grant. The four channels are not ordered against each other.

Requests and their outcomes
---------------------------

The filter holds, for each way of a set, a state (Invalid, Shared or Unique), a tag and a 32-bit sharer vector with one
bit for each pair of cores. Every request gets exactly one Comp, or exactly one Retry followed later by exactly one
Grant. A Grant is sent only once the last acknowledge of the snoops that the request waits for has arrived and the
filter holds the request's new state.

A request from pair ``p`` for line ``L`` is looked up in the bank of ``L`` and has one of these outcomes. A line is
"of a tracker entry" while the entry works on it, and also while a Grant that the entry sent for it waits for its
GrantAck.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Filter and tracker
     - Response
     - Filter afterwards
   * - ``L`` is the victim or the line of a tracker entry
     - Retry; the request joins that entry's waiting list
     - unchanged
   * - The set has a queue, and no row below gives Comp
     - Retry; joins the queue's list
     - unchanged
   * - ``L`` misses and its set has an eviction in flight
     - Retry; joins that entry's list
     - unchanged
   * - ReadShared hits, state Shared
     - Comp Shared
     - ``p`` added to the vector
   * - ReadShared hits, state Unique
     - Retry; SnpShared to the pair that holds the line, with the requester exempt when that pair is ``p``
     - at the acknowledge: Shared, vector gains ``p``
   * - ReadUnique hits
     - Retry; SnpInv to every pair in the vector, with the requester exempt in the snoop to ``p``
     - at the last acknowledge: Unique, vector ``{p}``
   * - Miss, set has an Invalid way
     - Comp (Shared for ReadShared, Unique for ReadUnique)
     - lowest-numbered Invalid way allocated, vector ``{p}``
   * - Miss, set full
     - Retry; SnpInv to every pair in the victim's vector
     - at the last acknowledge: victim replaced by ``L``, vector ``{p}``

A bit of the vector stands for both cores of a pair, so a set bit says only that one of them may hold the line. The
home therefore snoops the requester's own pair too when its bit is set, and names the requester in the snoop as exempt,
so that only the other core of the pair acts on it. A ReadUnique that hits always needs a snoop round for this reason,
even when the requester's own pair is the only sharer. An eviction snoops every pair in the victim's vector and exempts
nobody, since the requester must give up the victim as well.

An eviction is in flight from the lookup that starts it until its install has queued the filter's words. A victim is
chosen by tree pseudo-LRU among the ways with no tracker entry on them. A request that needs a new tracker entry while
all entries of its bank are in use, or that misses on a full set whose ways all have entries, gets Retry and joins the
list of the bank's oldest entry, leaving out an entry that is installing or closing its list in that cycle. Each bank
has 28 tracker entries.

Replacement
-----------

Each set keeps a binary tree of seven pseudo-LRU bits over its eight ways: a root over ways 0-3 and 4-7, two middle
nodes over pairs of pairs, and four leaves over pairs of ways. A node at 1 points at its upper subtree (the ways with
higher numbers), at 0 at its lower one. After a reset every node is 0.

- The victim is found by walking from the root to a leaf, taking at each node the subtree it points at, unless that
  subtree holds no eligible way, in which case the other one. A way is eligible when it is valid and no tracker entry
  holds it (as victim, as the line of its round, as a granted line waiting for its GrantAck, or as the line it still
  matches after that GrantAck).
- Every Comp, every Grant to a waiter whose replay completes, and every install touches its way: each node on the
  way's path is set to point away from it. A Retry, a join and a move touch nothing.

A miss on a set with an Invalid way takes the lowest-numbered Invalid way and uses no pseudo-LRU bit.

Waiting lists and Grants
------------------------

A Retry parks the request in the retry list, on the waiting list of one tracker entry, in arrival order. The request
that made the entry is the head of its list. When the last acknowledge of the entry returns, the bank writes the filter
and the home sends Grant to the head, with the state the filter now holds for it.

Every Grant carries the bank and entry that sent it, and the core answers it with a GrantAck once it holds the line.
Until that GrantAck arrives the entry keeps matching the granted line and holds its way, so that no snoop for the line
can reach the core ahead of its Grant, and the entry serves nobody else. When a waiter of another line is granted, the
entry moves to that line and way. A core that is slow to send its GrantAck therefore holds up the waiters behind it.

The entry keeps matching its line until its list is empty or it serves a waiter of another line, so a new request
for the line joins the tail and never overtakes a waiter that is still on the line's entry. After the head's GrantAck, the next waiter is evaluated against the filter as it now stands, and so
on one at a time:

- If it can complete, it gets Grant, with the outcome that a new request would have had as Comp.
- If it needs snoops, the same entry starts another snoop round for it, with a new victim if it misses on a full set.
  It gets no second Retry, and gets Grant when that round ends.
- If its line is now under another entry, or its set has an eviction in flight under another entry, it moves to the
  tail of that entry's list without any message. If it misses on a set whose ways all have entries, it moves in the
  same way to the lowest-numbered other entry of its set.

A waiter that moves makes the entry it joins the queue of its set, unless the set has a queue already. When the
queue's own waiter moves, the entry it joins becomes the queue in its place. While a set has a queue, a new request of
the set that would neither complete nor join the entry of its line joins the queue's list, with Retry and no snoop.
Waiters that other entries replay are decided as above. The queue ends when its entry closes, or when it starts a
round for, or grants, a line of another set. So while a moved waiter's entry stays the queue, a later request of its
set can be granted before it only if another entry holds that request's line.

A waiter is granted exactly once, whatever lists it passes through. Waiters on one entry for one line are granted in
the order in which their requests arrived.

Snoops and acknowledges
-----------------------

- Each snoop names one pair, and that pair returns exactly one acknowledge for it. An entry has at most one snoop
  outstanding to each pair, so up to 32 at once.
- Snoops of one entry leave in increasing pair order. Snoops of different entries and banks, and completions, may
  interleave in any order that the completion rule below allows.
- A snoop and a completion travel on different channels and can pass each other. A pair acknowledges a SnpInv by
  giving up its copies and a SnpShared by keeping at most Shared copies. The home numbers the completions (Comp, Retry
  and Grant) to each core from 0 after a core-domain reset, modulo 256, and puts the number in each completion. A
  snoop carries, for each core of its pair, the count of completions sent to that core before the snoop. The home
  sends a snoop for a line only after every completion for that line that it decided earlier for a core of the
  snoop's pair, other than the exempt core, has been sent. A completion valid in the same cycle as the snoop does not
  count as sent before it. Each core applies snoops by this rule:

  - A core that has received at least as many completions as the snoop's count for it applies the snoop at once.
    Otherwise it holds the snoop until it has, then applies it. Counts compare modulo 256.
  - The exempt core takes no action on the snoop.
  - The pair sends its one acknowledge once every core of the pair that acts has applied the snoop, at once if no
    core of the pair acts.
  - After a Grant the core takes the line and sends the GrantAck.

  A snoop sent after a Comp counts that Comp, so it is not applied before the line arrives. A snoop never waits for a
  response that the home has not yet sent, so a request that waits on a list, or that still sits in the request
  buffer because the retry list is full, never holds up a snoop round. No snoop can pass a Grant, because the entry
  holds the line until the GrantAck.
- A core sends ReadShared only for a line it does not hold, and ReadUnique only for a line it does not hold Unique.
- Each core has at most one request outstanding for any one line and at most 63 at the home, so that fewer than 128
  completions to one core are ever on their way and the modulo-256 compare is exact. A snoop that waits in the mesh
  while 128 or more completions pass it to the same core is not defined.
- An acknowledge that names a tracker entry past the bank's 28 is dropped. From stepping 0x03 on, an acknowledge of
  the current epoch that names entry 28 to 31 is also an error with code 5, and it is not counted in ACKS. Each flit
  is one error at most, so a reserved opcode with such an entry stays error 2 (and is not counted in ACKS either), a
  GrantAck with such an entry stays error 3, and an acknowledge of an old epoch is a stale acknowledge, counted in
  STALE_ACKS and no error.

Latency and throughput
----------------------

Cycle 0 is the cycle in which a flit is valid at the input pins. Without contention on any channel, bank or set:

- A request that needs snoops has its Retry and its first snoop valid at the output pins by cycle 7 (bound 9), also
  when the first snoop goes to its own pair. A request that completes has its Comp valid by cycle 7.
- After the last acknowledge of an entry is valid at the input pins, the Grant to the head is valid at the output pins
  by cycle 8 (bound 9).
- After the GrantAck of an entry's Grant is valid at the input pins, the next waiter's Grant, or its first snoop, is
  valid at the output pins by cycle 17.

The home accepts one request a cycle spread over the banks. Retry and Grant share the completion channel, so with a
fraction ``r`` of requests retried it sustains at most ``1/(1+r)`` requests a cycle. On traffic that hits in the filter
it sustains at least 990 requests in 1,000 cycles with credits always returned at once. Such traffic is ReadShared to
lines held Shared, since every ReadUnique that hits needs a snoop round.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests for one line
     - Decided in arrival order. While an entry holds the line, a later request joins its list and is granted after
       every earlier waiter on it.
   * - A waiter for line A is on the list of an entry that has since started a round for, or granted, another line B
     - The entry now holds B, so a new request for A is decided against the filter and may complete before that
       waiter. The waiter is still granted exactly once, when its turn on the list comes.
   * - Requests for different lines of one set in consecutive cycles
     - Decided as if one after the other in arrival order; the later one may lose up to three cycles.
   * - A request meets the last acknowledge of the entry for its line
     - Order free: it either joins the list and is granted after the waiters ahead of it, or sees the filter after the
       install and gets Comp, Retry or a place on a new entry as the table says.
   * - A request meets a full tracker or a set whose ways all have entries
     - Retry and the list of the bank's oldest entry, or of its set's queue if the set has one.
   * - Completion credits run out
     - Results wait in the home. A request is taken only while a completion slot of its bank can be reserved for it.
       These slots are the top's own, 8 for each bank, and not mesh credits.
   * - Snoop credits run out
     - Snoops wait; Retry responses still leave.
   * - Counter event and counter clear in one cycle
     - The clear wins and the event is not counted.
   * - AXI read and write of one register together
     - Order free.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass a two-flop synchronizer in their own clock domain, and every register resets
synchronously, so a clock must run while its reset is asserted. Each reset must stay asserted for at least two
``axi_clk`` periods (four ``clk`` periods). A reset reaches every register by the fourth rising edge of its clock after
the pin is asserted, and every register is out of reset by the fourth rising edge after the pin is released. No port
accepts a transfer while the logic behind it is in reset.

Core-domain reset alone (``rst_n``)
   The whole mesh stop's core domain restarts: filter, tracker, retry list, credits, counters and the error log. Every mesh channel
   restarts with no credits at either end, and no flit is taken while ``rst_n`` is asserted. After release, each bank
   clears every tag and sharer word (256 cycles); only then does the home return its request and snoop response
   credits and set STATUS.READY. Each core-domain reset toggles the epoch that snoops carry. An acknowledge or GrantAck
   whose epoch differs from the current one is from before the reset: it is dropped and counted in STALE_ACKS. While ``rst_n`` is
   asserted the AXI4-Lite slave holds AWREADY, WREADY and ARREADY low; the AXI registers keep their values. A CLEAR
   written before the reset is not acted on again after it.

   A core-domain reset empties the filter, so the home no longer knows which cores hold its lines, and requests
   parked before the reset get no Grant. The system must therefore run it as a recovery of the whole coherence domain
   of this stop: before ``rst_n`` is asserted, every core stops sending requests to this stop, writes back and drops
   every line homed here, and forgets its requests to this stop that had no Comp or Grant. After STATUS.READY it sets
   its completion count for this home to 0, as the home does, and sends those requests again. The epoch has one bit,
   so every acknowledge and GrantAck from before one reset must have arrived before the next reset is released. The
   home does not check these rules, since it cannot see the cores.

AXI-domain reset alone (``axi_rst_n``)
   The AXI4-Lite slave and its registers return to their reset values, an access in flight is dropped, and the slave
   holds AWREADY, WREADY and ARREADY low until the reset ends. The core domain runs on without a break: counting
   follows CTRL.COUNT_ENABLE, which returns to 1, and an AXI reset never acts as a CLEAR command, whatever number of
   CLEAR writes came before it.

A transfer may be offered in the first cycle after either reset ends; it is accepted as soon as the logic behind the
port is ready (for requests, once the home has returned credits).

Registers
---------

The AXI4-Lite slave handles one write and one read at a time. A write needs its address and data, in either order,
and answers on B. A read answers on R. Writes to read-only registers are ignored with OKAY. Addresses that hold no
register answer SLVERR, and reads of them return 0. Write strobes select bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53484104
     - Block identifier: [31:8] 0x534841 ("SHA"), [7:0] the stepping's revision (see Steppings)
   * - 0x004
     - CONFIG
     - RO
     - 0x0010041C
     - [7:0] tracker entries a bank (28), [11:8] banks (4), [23:12] retry-list entries (256)
   * - 0x008
     - CTRL
     - RW
     - 0x00000001
     - [0] COUNT_ENABLE: counters count while 1; [31:1] read as 0, writes ignored
   * - 0x00C
     - CLEAR
     - WO
     - 
     - Writing 1 to bit 0 clears every counter and the error log; reads return 0
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] READY: core domain out of reset and filter cleared; [1] RETRY_FULL: no free retry-list entry;
       [24:16] RETRY_USED: retry-list entries in use. A retried request's entry is freed after the GrantAck of its
       Grant
   * - 0x020
     - REQUESTS
     - RO
     - 0
     - Requests taken from the request buffer
   * - 0x024
     - COMPS
     - RO
     - 0
     - Comp responses sent
   * - 0x028
     - RETRIES
     - RO
     - 0
     - Retry responses sent
   * - 0x02C
     - GRANTS
     - RO
     - 0
     - Grant responses sent
   * - 0x030
     - SNOOPS
     - RO
     - 0
     - Snoops sent
   * - 0x034
     - ACKS
     - RO
     - 0
     - Acknowledges taken with the current epoch; from stepping 0x03 on, those that name entry 28 to 31 are left out
   * - 0x038
     - STALE_ACKS
     - RO
     - 0
     - Acknowledges and GrantAcks dropped for an old epoch
   * - 0x03C
     - GRANT_ACKS
     - RO
     - 0
     - GrantAcks taken with the current epoch, except those of error 3
   * - 0x040
     - ERROR_LOG
     - RO
     - 0
     - [31] VALID, [30:28] CODE, [27:0] the first 28 bits of the flit; holds the first error until cleared
   * - 0x044
     - ERROR_COUNT
     - RO
     - 0
     - Errors seen

The counters are 32 bits, wrap, and count in the ``clk`` domain, so an event that lasts one ``clk`` cycle is never
missed. A CLEAR write and the COUNT_ENABLE level reach the ``clk`` domain as a toggle and a level.

Error codes:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Steppings
     - Error and what the home does
   * - 1
     - All
     - A request with a reserved opcode; it is handled by its opcode bit 0
   * - 2
     - All
     - A snoop response with a reserved opcode, of either epoch; it is taken as an acknowledge, and one of an old
       epoch is also counted in STALE_ACKS
   * - 3
     - All
     - A GrantAck of the current epoch for an entry that waits for none; it is dropped
   * - 4
     - All
     - A retry-list word read for a Grant or a replay holds another bank or an old epoch; the word is used as read
   * - 5
     - 0x03 on
     - An acknowledge of the current epoch for tracker entry 28 to 31; it is dropped and not counted in ACKS

Errors of the three sources can meet, a request's and a snoop response's when both flits are valid at the input pins in
one cycle. Each is counted in ERROR_COUNT, and ERROR_LOG, if empty, takes the request's error first, then the snoop
response's (codes 2, 3 and 5), then the retry-list word's. A snoop response is one error at most, with the lowest of its
codes.

Steppings
---------

The revision byte of the ID register, bits 7:0, tells software which stepping it runs on. Bits 31:8 stay 0x534841
in every stepping.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Revision
     - ID reads
     - Stepping
   * - 0x01
     - 0x53484101
     - The first stepping (releases 1.0 and 1.1)
   * - 0x02
     - 0x53484102
     - The second stepping (release 1.2), a change in the metal and via layers of the top level alone, and
       release 1.3, the same function rebuilt in every layer
   * - 0x03
     - 0x53484103
     - The third stepping (release 1.4), a change in the metal and via layers of release 1.3's top level: an
       acknowledge of the current epoch for entry 28 to 31 is error 5 and is left out of ACKS. Releases 1.5 and 1.6
       have the same function, rebuilt in every layer at the 1.0 GHz grade
   * - 0x04
     - 0x53484104
     - The fourth stepping (release 1.7), a change in every layer: a bank starts its ready installs and sends its
       follow tokens in rotation over its entries, an eviction stops taking the misses of its set once its install
       has queued its words, and a waiter that moves queues its set (section Waiting lists and Grants). Release 1.8
       has release 1.7's layout

Software that must tell the steppings apart reads ID once after reset and compares bits 7:0. Nothing else differs
between 0x01 and 0x02: the ports, their timing and protocols, every other register with its reset value and fields,
the error codes and the behaviour of the home are the same. Software written for one stepping runs unchanged on the
other. Releases 1.2 and 1.3 differ in their layout alone, so software can't tell them apart and needn't.

Stepping 0x03 differs from 0x02 only in the acknowledge for entry 28 to 31 (section Snoops and acknowledges, error
code 5). Such an acknowledge comes only from a corrupted route field or a faulty core, so software that never reads
ERROR_LOG, or that treats any logged error as fatal, runs unchanged. Software that counts acknowledges reads ACKS one
lower for each such flit, and finds it in ERROR_COUNT instead.

Stepping 0x04 keeps the ports, registers, error codes and the outcome of every request on its own. Under contention
it changes which list a request joins and so the order of Grants, which the interface leaves to these rules, so
software runs unchanged.

Releases 1.7 and 1.8 are one layout, the same in every layer, and differ in their documents alone.

Releases 1.4, 1.5 and 1.6 have the same ID, function and register map, and behave the same cycle by cycle, so
software can't tell them apart and needn't. They differ in their layout and their clock rate: releases 1.5 and 1.6 run
``clk`` at 1.0 GHz and ``axi_clk`` at 500 MHz, where 1.4 ran them at 900 and 450 MHz, so a latency given in cycles
takes less time. Release 1.6 differs from 1.5 in its layout alone.
