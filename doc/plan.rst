Soapstone-HA plan
=================

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
1.0 GHz. It tracks which pairs of cores may hold each line homed at the stop, answers their read requests, and
back-invalidates a tracked line when its set is full. The chip carries 32 of these, one per mesh stop. The block is a
top level, ``home_agent``, over four copies of one hardened partition, ``filter_bank``. This note is the specification:
function, pipeline, memories, floorplan, clocking, power and the derivation of the main sizes and margins. What is seen
at the ports and registers is in the interface note, and the bank's contract with the top in the partition note.

The filter follows the operand cache of "The iCORE 520-MHz Synthesizable CPU Core" (IEEE Micro, section "Cache
subsystem"): the tags are read and compared in one stage, and only the hit way's data RAM, here the sharer vector, is
read in the next.

Function
--------

Requests are ReadShared and ReadUnique from one core. Each way of the filter is Invalid, Shared or Unique, with a 28-bit
tag and a 32-bit sharer vector that has one bit for each pair of cores. The filter is deliberately smaller than the
cores' private caches, so a request that finds its set full must evict a tracked line. The home doesn't stall: it
answers with a distinct Retry response, parks the request on the waiting list of a victim tracker entry, back-invalidates
the sharers, and grants the oldest waiter once the last acknowledge is back and the freed way is visible in the filter.

- A request that needs no snoop completes at once with Comp.
- A request that needs snoops gets Retry and waits on a tracker entry. Its Grant leaves only once the entry's last
  acknowledge has arrived and the filter write is visible to every later lookup.
- An entry keeps matching its line until its waiting list is empty, so no new request overtakes a waiter. Waiters are
  served oldest first, each evaluated against the filter as it then stands, and none gets a second Retry.
- Acknowledges are always taken. The top reserves a completion slot for each lookup before it sends it and for each
  Grant before the install starts, so no result is ever dropped.
- The top counts the completions sent to each of the 64 cores. A snoop carries the counts of its pair's two cores and
  leaves only after the results that its bank produced before it, and that send a flit to a core of that pair other
  than the exempt one, have left. A core then holds a snoop only until it has received that many completions.

The outcome of every request, the order rules and the register map are in the interface note.

Protocol models
---------------

We model-checked the protocol in Murphi before writing the RTL of the filter pipeline and the victim tracker, with one
model of the messages over unordered channels and one of the bank pipeline cycle by cycle. Both hold one set of two
ways, three lines and two or three pairs, the smallest filter in which a miss finds its set full and requests collide.
The model notes give their sizes, what they leave out, and a step list for every counterexample, each of which is also
a directed test of the bench. ``make model`` runs them outside CI.

What they found:

- The review's snoop rule for DR-10, that a pair with a request outstanding for a line applies a snoop for it only
  after its Comp or Grant, deadlocks. A pair that holds a line Shared asks for it Unique while another pair's
  ReadUnique snoops it, its request joins that entry's list, and the entry waits for the pair's acknowledge while the
  pair waits for its Grant.
- A pair that applies such snoops at once instead can lose a line to a snoop that passes its Grant.
- We now have every Grant answered by a GrantAck. Until it arrives the entry holds the granted line and its way and
  serves nobody else, so no snoop for the line can pass the Grant. A pair holds a snoop only until the first response
  to its request: after a Comp it takes the line and then applies the snoop, after a Retry it applies snoops at once.
  The message model passes with this rule and deadlocks with the old one.
- A waiter granted on its replay must move its entry to the granted line and way, and an entry must also match a hit
  on its own way, or a Grant is in flight for a line the filter no longer covers.
- An install must wait for older same-set lookups as a lookup does, or it overwrites a newer tag word. An eviction
  counts as in flight until its install has queued its words.
- The order guarantee holds for the line an entry matches. A waiter parked on an entry for another line can be passed
  by a newer request for its own line, and the interface note says so.
- A vector bit covers both cores of a pair, so the models now keep a cache for each core. With only other pairs
  snooped, a core kept a copy after the other core of its pair took the line Unique. The requester's own pair is now
  snooped too, with the requester named exempt.
- With a bounded retry list, the rule of holding a snoop until the first response deadlocks: a sharer's request
  that waits in the request buffer behind a full list gets no response, and the sharer holds the snoop that the
  entry at the head of the list waits for. Snoops now carry completion counts for each core, and a core holds a
  snoop only until it has received the completions that the home sent before it.

Decisions the writer of the models had to take, and which the interface note now states: a ReadShared miss installs
Shared and a ReadUnique miss Unique; an eviction snoops every sharer of the victim, the requester included; a waiter moves without a message to the entry that now
matches its line; the completion channel keeps order from the home to one core, so a Retry arrives before its Grant.

Pipeline
--------

The home accepts one request a cycle. Each bank takes at most one lookup a cycle. Cycle 0 is the cycle in which the
flit is valid at the input pins.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Request to Retry or first snoop
     - Last acknowledge to Grant
   * - 1
     - Ingress registers the flit, picks the bank, allocates a retry-list entry
     - Snoop response ingress registers the acknowledge and picks the bank
   * - 2
     - Bank registers the lookup, checks hazards, addresses the tag macros
     - Bank registers the acknowledge, decrements the count, addresses the payload macro
   * - 3
     - Tag read, 8-way compare, hit-way encode, victim choice, tracker match
     - Last acknowledge seen, payload read, the install takes the pipeline
   * - 4
     - Hit or victim way addresses its sharer macro
     - Install reads the set's tag words, grant token to the top
   * - 5
     - Sharer read, decision, first snoop built
     - Install reads the sharer word, top reads the retry list
   * - 6
     - Top egress arbitrates and parks the request
     - Install queues its tag and sharer words, top builds the Grant
   * - 7
     - Retry and first snoop valid at the output pins
     - Install-done reaches the top
   * - 8
     -
     - Grant valid at the output pins

Both bounds are 9 cycles, so one cycle is spare on the grant path and two on the request path.

Every write, from a lookup or an install, goes through one queue inside the bank, merged by set and word so that at most
one write to a word is pending, and uses a macro only in a cycle in which it isn't read. A lookup or install to a set
with a queued write takes the queued word. Every lookup reads the four tag macros and one sharer macro, so a bank whose
lookups each write a tag word sustains 508 lookups in 1,000 cycles, and one whose lookups each write a sharer word of
the same macro sustains 516 (bench ``test=bank_write_rate``). Sharer words spread over the four macros keep one lookup
a cycle. A lookup compares its set with the lookups and installs ahead of it and waits until the older one has queued
its writes and made its entry, so this check delays only same-set traffic: lookups to one set issue four cycles apart.
An install waits for older same-set lookups in the same way. A ready install that has a release credit starts within
9 cycles even under back-to-back lookups, because after seven cycles held back it takes one lookup slot. The tracker starts ready installs, and sends follow tokens, in rotation over its entries from the one
after the entry last served, so that a busy low-numbered entry can't hold the others back.

Memories
--------

All macros are the kit's fakeram shapes of the new memory release, which withdraws ``fakeram_256x128``. Each former
256x128 became two ``fakeram_256x64``; the memory map note lists every replacement by instance.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 8 44

   * - Memory
     - Macro
     - Bank
     - Top
     - Word
   * - Tags and replacement
     - ``fakeram_256x64``
     - 4
     -
     - two ways of 28-bit tag and 2-bit state, and 4 bits of the set's 7 PLRU bits
   * - Sharer vectors
     - ``fakeram_256x64``
     - 4
     -
     - two ways of 32-bit vector
   * - Victim tracker payload
     - ``fakeram_32x46``
     - 1
     -
     - incoming tag (28), waiting-list head (8), head requester (6), head opcode (1), 3 spare
   * - Retry list
     - ``fakeram_256x64``
     - 
     - 2
     - parked 96-bit request, bank (2), entry (5), epoch and flags

That is 36 macros in the banks and 2 at the top. Word k of the tag and sharer groups holds ways 2k and 2k+1. A macro has
no write mask, so every update of a word is a read, modify and write. The tracker's matched fields (victim set and tag,
way, kind, pending acknowledge count, the 32-bit mask of snoops still to send, and the waiting-list tail) are flops. The
256 waiting-list links are 8-bit flops at the top, which also thread the free list. Every SRAM, clock gate and
synchronizer is behind a wrapper module.

The fakeram views have a typical corner only. Timing that rests on them carries a 10% derate on the macros and is an
estimate.

Sizes
-----

The requirements estimate a bank at about 22,000 cells and the top at about 14,000 of its own. The victim tracker depth
drives the bank's area most, and the architects accept 24 to 32 entries. At the first synthesis of the bank (SS, LVT,
1.111 ns) we counted each depth:

.. list-table::
   :header-rows: 1

   * - Tracker entries
     - Bank cells
     - Registers
   * - 32
     - 23,853
     - 5,195
   * - 28
     - 22,024
     - 4,815
   * - 24
     - 20,080
     - 4,435

We chose 28 entries, the nearest to 22,000 cells, which gives 112 back-invalidations in flight per home. After the
GrantAck was added the bank synthesizes to 22,002 cells with 5,094 registers (run ``trial-2`` in the run records).
Snooping the requester's own pair added each entry's requester core, and the bank now synthesizes to 21,868 cells with
5,269 registers (run ``signoff-2``).

The top's own logic synthesizes to 18,570 cells with 7,843 registers, about a third over the estimate. Most of the
difference is in two stores that the plan fixes: the 256 waiting-list links of 8 bits (2,048 flops) and the completion
slots that the top reserves for each bank's lookups (8 slots a bank, 2,816 flops in all). The completion counts of
the second review (DR-14) then added an 8-bit count for each of the 64 cores, the blocking sets of the snoop slots and
the reads of both into the flits: 632 registers and about 2,300 cells. The top now synthesizes to 21,052 cells with
8,475 registers (run ``signoff-2``), and we take 21,000 cells as its planned size. Neither level was padded or cut to
reach a count.

The specification's planned sizes, 44,000 cells for the bank and 28,000 for the top, are set on purpose at twice
each level's estimate, because synthesis settings alone can move a count by about half. The sign-off size check
counts the synthesized netlist's cells with buffers and tie cells left out, and allows 1.5 times the planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Sign-off's count (``signoff-10``)
     - Planned size
   * - ``filter_bank``
     - 22,000 (28 tracker entries)
     - 23,219
     - 44,000
   * - ``home_agent``
     - 21,000 (14,000 before the corrections above)
     - 21,820
     - 28,000

Bank area. The first synthesis gave 3,320 um2 of cells, and we first sized the core for 10% growth by the routed
layout (90.72 x 207.36 um, against the plan's first 90 x 196 um). The first routed bank (run ``route-1``) held
4,137 um2 of cells and 71 um2 of taps: scan, the clock tree, 3,256 hold buffers and repair had added 15% over the
scan netlist. With the macros' 8 x (16.72 x 42.0) + 6.08 x 11.2 = 5,686 um2, that is 9,894 um2, and 54% utilization,
counted as cells, taps and macros over the core area of the routed bank, needs 18,322 um2. The four tag macros stacked
make a column 168 um tall, two columns are 33.4 um wide, and the width of four banks in the top's row fixes the
bank's width, so we kept 1680 sites and took 748 rows: a core of 90.72 x 201.96 um (18,322 um2) inside a die of
91.58 x 206.28 um. The second routed bank (``route-2``) came out at 53.8%. This outline is fixed at RTL freeze.

Top area. The four banks in a row with 8 um channels take 4 x 91.58 + 3 x 8.2 = 391 um, and the top is 396.14 um wide
with 2.16 um margins. The banks are 206.28 um tall and the band for the top's logic about 60 um, so the top is
268.65 um tall, a ratio of 1.47, close to 3:2. The top's own logic, about 18,500 cells or 3,400 um2, and the two
retry-list macros (1,400 um2) fill about a fifth of the band.

Floorplan
---------

Bank
   The four tag macros stand in a column on the west edge with pins facing east, the four sharer macros in a column on
   the east edge with pins facing west. Tag word k and sharer word k share a row. The compare, hit encode, victim tracker
   and control sit between the columns, with the hit-way logic at mid-height so that no macro is more than half the
   column away. The payload macro sits beside the tracker's flops. The bank's ports and clock pin are on the north edge
   on M5 and M3, and signals route on M1 to M5.

Top
   The banks stand in a row along the south edge, ``u_bank0`` in the west to ``u_bank3`` in the east, 8 um apart. A
   30 x 30 um keep-out at the south-east corner holds the tile's process monitor and thermal diode on every layer, so
   ``u_bank3`` is raised 32.4 um to clear it. A band about 60 um tall along the north edge holds the top's logic and the
   two retry-list macros: the AXI4-Lite registers and the clock, reset and scan entry at the west end, then ingress and
   bank steering, the retry list and grant arbiter in the middle, and the snoop and completion egress beside their
   pins. Above ``u_bank3`` the band is only about 28 um tall, so the logic for that bank sits west of it. The mesh ports
   lie on the north edge over the middle of the band, and AXI4-Lite, clocks, resets and scan on the west edge. Since
   release 1.1 every signal pin is placed from a pin plan written from release 1.0's layout, so that the pins the chip
   takes don't move with the netlist. Top signals use M2 to M7 and cross the banks on M6 and M7.

The chip places the top by its own abstract, written from the final layout. It obstructs M1 to M7 over the core
outside the keep-out, makes the M8 and M9 straps the ``VDD`` and ``VSS`` pins with the tracks between them free,
obstructs V8 only where the straps cross, and leaves the keep-out and the Pad layer free on every layer, so that the
chip can place its monitor there and land its feed vias on the M9 straps. The integration notes give it layer by layer.

Clocking
--------

``clk`` is the 1.0 GHz core clock, 900 MHz up to release 1.4 (see 1.0 GHz grade). ``axi_clk`` is made by the chip's
clock generator from the same source at half the rate, so each of its rising edges coincides with every other rising
edge of ``clk``. Both enter on the west edge. From
release 1.6 the top's ``clk`` tree serves the top's registers alone, and a trunk of its own runs along the band's
south rows from the pin to the banks' clock pins (see Clock trees, hold repair and the top's grid). The bank's view
step records the mean insertion delay of the bank's registers, 207.8 ps at SS in run ``signoff-10``, and the top's
clock script reads it, so a change to the bank's tree reaches the top's balance without a figure set by hand. Delay
buffers bring the top's registers to the latest bank's and each nearer bank to the top's registers. The bound is
30 ps at SS between the mean arrivals, the skew target of the trees. ``axi_clk`` gets its own small tree to the
AXI4-Lite registers, delayed to the same mean arrival as ``clk``'s registers within 10 ps, and paths between the two
clocks are timed as synchronous. Commands from the AXI domain into the ``clk`` domain are levels or toggles, because an ``axi_clk`` cycle
lasts two ``clk`` cycles, and the counters count in the ``clk`` domain.

The chip's clock generator may leave an offset between the two pins, and from release 1.5 the offset is a designed
figure: the layout must stand at least 30 ps each way. Up to release 1.4 it was only measured, and it was whatever the
layout left (39 and 37 ps after and before ``clk`` in releases 1.1 and 1.2, 37 and 23 ps in 1.3 and 1.4). Hold at FF
between the clocks sets both figures, and it does not depend on the period, so 1.3's layout would miss 30 ps before
``clk`` at any speed.

The layout flow holds the offset. In the flow's mode of ``constraints/home_agent.sdc`` (no ``SIGNOFF_MODE`` set) the
paths between the two clocks carry 30 ps more uncertainty each way, 60 ps for setup and 38 ps for hold, so setup and
hold repair give them room for an offset of 30 ps in either direction at once. Sign-off times the pins aligned with
the specification's uncertainty. ``make check-clock-offset`` shows the figure on the routed levels: flat timing of the
functional mode at SS and FF with the pins aligned gives the worst slacks of the paths between the clocks, which give
the largest offset each way, rounded down to a whole ps, and the check fails if either is under ``CLOCK_OFFSET_MIN``
(30 ps). It also times the design flat with ``axi_clk`` moved by each derived offset and by exactly 30 ps each way, and
every one of these runs must pass. In run ``signoff-10`` the pins may stand 56 ps apart with
``axi_clk`` later and 50 ps with it earlier (``signoff-9``: 59 and 51 ps, ``signoff-8``: 54 and 52 ps).

In scan shift both clock pins are driven at 100 MHz. Every flop is a mux-D scan flop, the clock gates take ``scan_en``
on their test enable, and the reset synchronizers are bypassed by ``test_mode``. No chain mixes clocks, so no lockup
latch is needed. Chains are stitched by placement, spare flops included (see Spare cells), and reordered by clock
leaf once the tree stands (below). The bank has four chains
of 1,324 or 1,325 flops, and the top has 20 chains:

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 22 18

   * - Top chains
     - Clock
     - First
     - Then the top's own flops
     - Length
   * - 0 to 15
     - ``clk``
     - one bank chain, 1,324 or 1,325
     - 234 or 235, placed near the bank's scan pins
     - 1,558 or 1,559
   * - 16 to 18
     - ``clk``
     -
     - 1,559
     - 1,559
   * - 19
     - ``axi_clk``
     -
     - 73, every ``axi_clk`` register
     - 73

Chain 4b + k enters ``u_bank<b>`` at its ``scan_in[k]`` and leaves it at ``scan_out[k]``, as the RTL connects the
ports, and the layout puts a segment of the top's flops between the bank's ``scan_out[k]`` and the port. The segment
follows the bank rather than leading into it because the equivalence checks compare every bank input with the RTL,
and the RTL drives the bank's ``scan_in`` from the port. The top's 8,432 ``clk`` flops are shared out so that, with
the banks' 21,188, all 19 ``clk`` chains differ by one flop at most. A pattern then takes 1,559 shift cycles
(15.6 us at 100 MHz), where it took 2,801 when the top's ``clk`` flops stood on three chains of their own. The
``axi_clk`` chain stays short, because joining it to the others would need lockup latches between the clocks.

Chain order. The stitch stage orders each chain by place, before the clock tree exists, and that order serves CI's
chain check and the early sign-off. Once the tree stands, the clock-tree stage reorders every chain ahead of any repair
(``reorder_scan_chains`` in ``flow/lib/scan.tcl``). Each chain keeps its flops, so the lengths, the balance and the
bank segments stay as the stitch made them, and only the order within the chain changes. Each run of this level's
flops also keeps its first net and its last flop, whose output may reach the next element through a repeater that
serves its functional loads too; the stage stops if any pin but a scan input changed its net. A flop's main leaf is the
tree net that feeds its clock gate, or its own clock net where it has no gate. The new order visits the main leaves
one at a time, latest first by the mean early clock arrival of their flops at FF, so that a link between two leaves
launches on the later clock and its skew adds to hold slack rather than taking from it. Within a main leaf the gated
leaves follow the same rule, and within a leaf net each flop is followed by the nearest one left. A chain still never
ends on a reset synchronizer's stage. The stage reads the tree, the placement and the timer's clock arrivals with
parasitics estimated from placement, and it runs before setup and hold repair, so hold is repaired on the final links
and global routing carries them once. Its report (``scan_links.txt``) gives the links across main leaves, their skew
and the scan inputs that miss hold, before and after the reorder.

Until release 1.2 the chains kept the order by place. About half of their links then joined flops under different
main leaves, with up to 34 ps of skew against the capture, and 1,407 scan inputs of 1.1's top missed hold before
repair. Hold repair spent 6,997 of the top's 8,192 hold buffers on scan inputs (run ``signoff-5``'s record traced
this). Release 1.3 reorders as above (run ``signoff-6``):

.. list-table::
   :header-rows: 1

   * - Scan links, before hold repair
     - Bank, 1.1
     - Bank, 1.3
     - Top, 1.1
     - Top, 1.3 by place
     - Top, 1.3
   * - Links between flops
     - 5,293
     - 5,293
     - 8,485
     - 8,485
     - 8,485
   * - Across main leaves
     - 1,928
     - 124
     - 4,401
     - 3,145
     - 312
   * - Skew across them, median / max (ps, FF)
     - 10.8 / 23.6
     - 11.9 / 20.2
     - 12.8 / 34.3
     - 12.1 / 30.9
     - 11.3 / 33.6
   * - Skew over all links, median (ps, FF)
     - 7.2
     - 0.6
     - 7.5
     - 7.0
     - 0.2
   * - Scan inputs that miss hold
     - 33
     - 2
     - 1,416
     - 505
     - 7

Skew is the timer's view of a hold check at FF: the capture clock's late arrival less the launch clock's early
arrival, with the common path's credit. The 1.1 columns come from the same report on a replay of 1.1's tree stage
from its placed database, which gave the same tree as 1.1's run (development run). The bank's tree is the same in both releases, so its 1.1 column is also its
1.3 order by place. The top's tree is new, since its netlist changed with 1.2's RTL, so the top has both columns. The
links that still cross leaves are those where a main leaf's flops are shared between chains, and those into and out of
each run's last flop, which stays where the stitch put it; their skew is as large as before, but most of it now runs
the way that helps hold.

Hold repair. The tree stage repairs hold at both corners to an aim past each check, and the global-route stage only
at the ends that miss that aim (``-hold_missed_only``), as the ECO stage does. From release 1.5 we want at least
10 ps of hold slack at FF at sign-off, at each level and in flat timing. Release 1.3 repaired to 10 ps in the flow and
came out under that at three places (bank +7.1 ps on ``scan_in[3]`` in shift mode, top +9.3 ps, flat +9.3 ps, run
``signoff-6``), and release 1.5 raised the aims to 16 and 15 ps to cover the difference, at the cost of 1,261 hold
buffers in the bank and 2,295 at the top (run ``signoff-8``). Release 1.6 closes the difference at its causes, the
reference register of the port budgets and the router's own extraction, and aims at 10 ps, with 11 ps in the bank's
eco stage and 11.5 ps in the top's (the aims are ``hold_margin`` and ``eco_hold_margin`` in each level's
``flow/BLOCK/setup.tcl``; see Clock trees, hold repair and the top's grid). Flat timing reads a path inside a bank with
the top's clock tree in front of the bank's, so its hold can differ from the bank's own run. No check holds the 10 ps
aim, so the figures are read from the reports.

Each repair has a stated limit of 20% of the level's instances (``flow/lib/repair.tcl``), its figures go to the stage's
``*_hold_repair.txt``, and a repair that reaches the limit fails the stage. In 1.1 the tree stage stopped at its default
limit with a warning that went unnoticed. Each stage's ``*_hold_buffers.txt`` counts the hold cells by what they
drive: scan inputs alone, functional ends, or paths between the two clocks.

Setup repair. Repair aims 60 ps past each check (``flow/lib/repair.tcl``) and stops at the first slack that meets its
aim, so the aim is about what the flow leaves. The flow's parasitics and sign-off's differ by a few ps, and at 1.0 ns
sign-off read the bank 3 to 16 ps above the flow's final figure (flow +57.1 ps and sign-off +73.1 ps with 1.3's grid in a
development run, +43.8 and +47.3 ps with the new grid in run ``signoff-8``), so 60 ps covers the flow's parasitics with room to spare.
Without the margin the top came out of the flow at +48 ps in release 1.1, 27 ps below its earlier figure, whose
surplus was incidental (development run). In 1.5 the bank's worst sign-off path was an input port, ``ack_entry[3]`` to
``ack_valid_q``, through six hold buffers that hold repair put on the port path, because the minimum input delay of a
bank port is 0 (run ``signoff-8``, +47.3 ps). With one delay cell in place of such strings the bank's worst path in
run ``signoff-9`` is an SRAM read, ``u_tag_ram0`` to ``s4_way_tag[2]``, at +80.9 ps, and in run ``signoff-10`` the same
read to ``s4_way_tag[24]`` at +91.4 ps.

Each level's chains are handed off as a scan DEF, which ``make views`` compares flop by flop with the final netlist.
Every scan flop passes on the complement of what it holds, so a chain inverts when its flops and the inverters on it
are odd together. The integration notes' section Test gives the shift procedure and each chain's length and inversion.

Power
-----

Each bank has M1 and M2 follow-pin rails and pairs of M5 straps over the core and across the macros' M4 power pins,
with a pair over the middle of every SRAM (see Bank grid below), and its power pins are the M5 straps. The top has
rails and M5 straps in the band, M6 straps over the whole die that land on the banks' M5 pins, M7 straps every
10.8 um, and an M8 and M9 mesh with a strap of each rail every 10 um. We take the chip grid to land on every M9 strap
of each rail at points 40 um apart along the strap, 270 points a rail.

The four banks draw most of the tile's current through the top's grid. With M7 every 21.6 um and M8 and M9 every
20 um, the top's drop at the banks was 4.6% of VDD and 3.3% of VSS (a development run of the sign-off drop check),
most of it along the M9 and M7 straps, whose sheet resistance is 0.4 ohm. Halving the pitch of M7 to M9 brought it to
2.2% and 1.7% on the same cells. M8 and M9 carry no signal, and the rules allow them no wider than 2 um, so density
rather than width was the remedy.

The 3% static drop is shared between the levels, since their drops add: 0.5% inside a bank and 2.5% in the top. Each
256x64 is taken at 2.0 mW and each 32x46 at 0.5 mW, so a bank's macros draw 16.5 mW and the tile's 70 mW, which is
why the top's drop is run in the first full pass.

Bank grid. In sign-off's model the bank's M5 pin straps are ideal sources, so a bank's drop lies below M5: in the V4
vias and the SRAMs' M4 supply pins, and in the M2 to M5 via stacks and the M1 and M2 rails of the cells. Sign-off
injects each SRAM's current at the middle of each of its M4 pins, so the drop at an SRAM grows with the length of pin
between that middle and the nearest strap. The drop map of release 1.3's sign-off put the bank's worst drop at the
payload SRAM (the 32x46, 6.08 um wide), 3.39 mV on VDD and 3.45 mV on VSS, where the nearest strap pair stood 0.98 um
from the SRAM's middle. Each of its 14 VDD pins carries 0.311 mA through 0.98 um of M4 (5.0 ohm) and a V4 via of two
cuts (5.9 ohm), which gives the 3.39 mV. The tag SRAMs read about 1.07 mV, their nearest strap 1.77 um from their
middle, the sharer SRAMs 0.52 mV (0.17 um) and the cells 1.1 to 1.4 mV.

An SRAM's Liberty power on its clock pin rises with the clock, from 2.419 to 2.690 mW a macro at 1.0 GHz, so the bank
draws about 46.3 mW in place of 43.35 mW. On 1.3's grid that gave 0.527% on VDD and 0.536% on VSS, past the bank's 0.5%
(development run). The remedy is the place of the straps, not more metal. The drop budget at 0.70 V is 0.5%, or
3.5 mV, and the terms of the payload SRAM at 1.0 GHz are these:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - M4 supply pin, 0.096 um wide at 0.487 ohm a square
     - 5.07 ohm/um
   * - V4 under a 0.12 um strap, two cuts
     - 5.9 ohm
   * - Payload SRAM, 3.32 mW at 0.70 V
     - 4.74 mA, 0.339 mA on each of 14 pins
   * - Its drop with a strap pair over its middle, vias alone
     - 0.339 mA x 5.9 ohm = 2.0 mV (0.29%)
   * - Tag or sharer SRAM, about 4.85 mW
     - 6.9 mA, 0.126 mA on each of about 55 pins, at most 0.74 mV through the same via

With a pair over every SRAM's middle the M4 term all but vanishes. The payload SRAM's middle lies 36.96 um from the
middle of each SRAM column, and 36.96 / 7 = 5.28 um, so the straps go in pairs every 5.28 um (110 M5 tracks), with one
pair centred on the payload SRAM. A pair then falls within 0.2 um of the middle of every SRAM: its straps stand at
x = 8.70 and 8.99 um over the tag column, 45.66 and 45.95 um over the payload SRAM and 82.62 and 82.91 um over the
sharer column. Everything else stays as in 1.3: M1 and M2 follow-pin rails, full-height M5 straps 0.12 um wide that
are the bank's pins, stacked M2 to M5 vias, and joins from the SRAMs' M4 pins to M5. The gap within a pair grew from
0.072 to 0.168 um, so that the clock pin above the payload SRAM comes down between the two straps, and the straps take
about 11 of every 110 M5 tracks, against 10 of 112 before. ``flow/filter_bank/floorplan.tcl`` derives the pitch and
the centred pair from the macros' places.

.. list-table::
   :header-rows: 1

   * - Bank at 1.0 ns, same flow (development runs)
     - 1.3's grid
     - New grid
   * - Static drop, VDD / VSS
     - 0.527% / 0.536%
     - 0.285% / 0.266%
   * - Power (mW)
     - 46.36
     - 46.32
   * - DRC errors
     - 0
     - 0
   * - Wire length (um)
     - 249,318
     - 245,240
   * - Flow's setup slack (ps)
     - +57.1
     - +43.8

The payload SRAM's drop came out at 2.00 mV, as derived. The top's M6 straps still land on all 17 pin straps of each
net of every bank, with 646 VDD and 663 VSS vias from M5 to M6 a bank, as in 1.3. In run ``signoff-8`` the bank's drop
is 0.285% on VDD and 0.266% on VSS, and the top's 2.427% and 1.834%. Release 1.6 keeps the bank's grid (0.285% and
0.266% again in run ``signoff-9``) and moves the top's M6 straps onto the banks' mid-height, which brings the top's
drop to 1.537% and 1.704% (see Clock trees, hold repair and the top's grid). Release 1.7 gives 0.285% and 0.266% in
the bank and 1.542% and 1.710% at the top (run ``signoff-10``).

Sign-off adds these figures to each SRAM's typical Liberty power. At the typical corner on the bench's sustained
workload at 1.0 GHz it gives these parts (runs ``signoff-8`` and ``signoff-9``):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Bank, 1.5
     - Bank, 1.6
     - Top with the four banks, 1.5
     - Top with the four banks, 1.6
   * - Clock
     - 1.13
     - 1.10
     - 2.53
     - 2.11
   * - Sequential
     - 1.70
     - 1.70
     - 2.47
     - 2.48
   * - Combinational
     - 1.31
     - 1.27
     - 1.33
     - 1.28
   * - Macro
     - 42.19
     - 42.17
     - 194.94
     - 194.64
   * - Total
     - 46.32
     - 46.25
     - 201.27
     - 200.51

A bank's macro part is the specification's 16.5 mW over 25.67 mW from the Liberty in 1.6. The top's holds
its two retry-list macros and each bank at the total of its own run. Leakage (1.24 and
0.33 mW in 1.6) lies within these parts. At 900 MHz release 1.3 gave 43.35 mW a bank and 187.92 mW for the tile
(run ``signoff-6``). Since both figures are summed for every SRAM, the power and the static drop that follows from it
are conservative estimates.

Cells are LVT, with SLVT only where timing repair needs it and at most 35% of cells at each level.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after release can be made in the metal and via layers alone. A
cluster is two rows, about 3.3 x 0.54 um:

- a NAND2, NOR2, XOR2, inverter, buffer, AOI21, OAI21 and AO22 on one row, every input tied to the row's tie-low cell
  and every output open. The kit has no 2:1 mux, so the AO22 with the cluster's inverter on the select makes one.
- two scan flops (``SDFHx1``, the design's own kind) on the row above, with their data input on the row's tie-low cell.

The bank takes 14 clusters, 140 cells or 0.53% of its 26,658 routed cells (run
``signoff-10``), on an even lattice over its rows. The top takes 15 clusters, 150 cells or 0.58% of its
25,764 in the same run, at the
points where a trial placement puts the most logic, kept one lattice pitch apart. The trial is discarded. The clusters
are placed and fixed after the scan swap and ahead of global placement, so that the placer works around them, and
their cells are named ``spare_<cluster>_<cell>`` (``spare_3_nand2``, ``spare_3_flop0``) for a later ECO to find.
Repair may neither size nor remove the gates and tie cells.

The spare flops hang on the clock tree and the scan enable like every other flop, and the stitch stage puts them on
the chains. A flop that an ECO takes into use is then already clocked with the skew of its neighbours and is tested
by every shift, and the ECO only moves its data input and adds loads to its output, whose chain link stays. A spare
flop left off the tree and the chains would need a clock branch and a chain link drawn in metal, and would be
untestable until then. The cost is 28 clock pins in a bank and 30 at the top, which toggle in every mode, and 7 more
flops on each bank chain. The spare gates are not tested, since their outputs reach nothing.

Metal-only ECO
--------------

A change after release that the spare cells can carry is made on the released layout, as the next stepping of a
chip is made, so that only the metal and via masks change. Release 1.2 changed the ID register's revision byte this
way on release 1.1's top. Release 1.4 made the first functional change on release 1.3's top: an acknowledge of the
current epoch for tracker entry 28 to 31 is logged as error 5 and left out of ACKS (the interface's sections Snoops
and acknowledges, Error codes and Steppings), wired from ten spare gates of clusters 2 and 8. An ECO release is built
from its own commit, which rebuilds its base release bit for bit and applies the patch to the base's routed top:
release 1.2 from commit ``7ca55bf`` and release 1.4 from commit ``85ecb3f``. The latter holds 1.4's RTL and bench
patches, its netlist patch on the spares and its own sign-off configuration, with a ``[frozen]`` table against 1.3's
top.

Release 1.5 takes 1.4's function into ``rtl/`` and the locked bench and rebuilds both levels in every layer, so its
tree holds no patch and no ECO configuration, and ``make`` builds no ECO'd top. Both ECO stages stay for the next
stepping, and each release tests them on its own routed top:

- ``flow/stages/metal_eco.tcl``, release 1.2's stage, moves pins of spare cells onto functional nets and takes the
  old driver off a net that a spare now drives. A row of any other kind on a cell that is not a spare is refused.
- ``flow/stages/spare_eco.tcl``, release 1.4's functional stage, may also declare new nets (``net NAME``), wire a
  spare's inputs and output onto new or existing nets, and move an input of a functional cell onto a net that a spare
  drives.

Both read a patch of one form, rows of cell, pin, old net and new net under a ``group`` line, and share
``flow/lib/eco.tcl``, which reads and checks the patch, applies it and routes. A stage checks the whole patch before
it changes anything, and stops with the line and the fault on a cell or net that the netlist lacks, a pin that is not
on the net that its row names, a spare already in use and, in the functional stage, a declared net that the netlist
already holds. It then removes the wires of the nets whose pins changed, routes them again with their global routes on
M2 to M4, and stops on a routing violation, a net without exactly one driver and a load, or a cell added, removed,
moved or resized.

Test cases. A patch names cells and nets of the routed top's netlist, which change with every synthesis of the top,
so the tests' patches are written from it. ``scripts/eco_cases.py`` (``make eco-cases``) reads the top's final
netlist and DEF and writes ``tests/cases/eco_*.eco``, each headed by the hash of the netlist that it was written from.
It takes a functional inverter next to a free spare inverter and writes:

- ``eco_spare_inverter.eco``, the test patch of both stages, in which the spare inverter takes the inverter's place
  with the same input and output, so the function stays as it is.
- ``eco_spare_pair.eco``, the functional stage's own test patch, in which the same cluster's spare buffer and inverter
  in series, over a new net, take that place.
- five bad patches, each naming in a line ``# Fault:`` what the stage must report: a spare that the netlist lacks,
  a moved input of a functional gate (onto a functional net that no spare drives), a net that the netlist lacks, a spare already in use (applied to the top after
  the test patch) and, for the functional stage, a declared net that exists.

``make test-metal-eco`` applies the test patch with the metal-only stage, and then each of the first four bad patches,
on which the stage must stop, name the fault and write no database. ``make test-spare-eco`` does the same with the
functional stage, its pair patch and all five bad patches. ``make mask-list`` compares the top with the metal-only
test patch on it, which gives the masks that a metal-only ECO on the release touches. ``make signoff`` runs all three
on the release's top.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes a functional patch. We read the cones of the registers whose next state changes in 1.3's final
netlist, wrote the new next state in terms of nets that exist there, and expressed the difference in the spare
kinds (NAND2, NOR2, XOR2, inverter, buffer, AOI21, OAI21, AO22). For release 1.4 the changed registers are the
counters' event register of ACKS, the error-seen and error-count registers, bit 0 of the logged code, the logged flit
(through the error log's mux selects) and bit 0 of the AXI4-Lite read data, for the ID. Synthesis had built the
selects, the count and, through the selects, bit 0 of the code from one net that holds the inverse of the response
error, so a spare inverter drives the new response error to all four of that net's loads. Bits 2 and 1 of the code
read the same selects, but code 5 sets them as the old response error does, so each gets a spare gate that still
reads the old net. Flit bit 1 came from the GrantAck decode, which matched the opcode's bit 1 only while every response
error was a GrantAck or a reserved opcode, and now comes from that bit. The ID's bit 0 is a NAND of the read data
term and the select that is low at offset 0x000 alone, made from a spare AOI21 whose third input stays tied low. Ten
gates of clusters 8 and 2, the two nearest to the response ingress and the counters, carry the change. A first
version of the patch moved bit 1 of the code by taking over its net, which also fed eight flit bits' selects, and left
the ID as it was: sign-off's equivalence check named the nine registers whose next state differed from the patched
RTL's (a development run), and the final patch fixed both. Run ``signoff-7`` records the patch with its gates, nets and
slacks, and commit ``85ecb3f`` holds it.

A patch names nets by its base's netlist, so it belongs to its base. A fix on a release that was itself an ECO takes
that release's database as its start, so that its mask list is the change from the previous stepping. A fix on
release 1.5 starts from 1.5's own routed top, whose spares are all free.

Routing
~~~~~~~

The global router puts each changed net's new route on M2 to M4, and the detailed router follows the guides. With
M2 to M3 alone the router had to move five neighbouring nets to make room (a development run on release 1.1), with M2
to M4 it moved none. Removing a changed net's wires also removes its old shapes on the layers above, up to M6, so
those masks change too. Keeping the wires of the nets that only gain a load did not help: the router then tapped
their M6 trunks and added shapes on M5 and M6 (a development run on release 1.1).

RTL freeze
----------

The RTL is frozen as of commit ``244d3af``, after the first full pass of both levels to GDS (runs ``route-1`` and
``route-2``) and the sign-off runs on them. The last changes before the freeze came from those runs and the protocol
models: the GrantAck protocol, both retry-list macros read, plain reset synchronizers, and an acknowledge past the
tracker's depth dropped at the bank's edge. From here an RTL change needs a reason from a report, a review or a
failing test, and the bank's outline (90.72 x 201.96 um core) and the top's (396.14 x 268.65 um) are fixed with it.

The second design review gave such reasons (DR-14 and DR-15). The RTL changed for them in commits ``d5081f9`` (the
bank snoops the requester's own pair) and ``8182896`` (the top's completion counts and snoop hold), and both levels
were rebuilt on it with the outlines unchanged (run ``signoff-2``).

Release 1.5 changed the RTL twice more, with the outlines unchanged. It takes release 1.4's function from its patch:
``rtl/`` is byte for byte 1.4's patched copy, and sign-off's equivalence and RTL checks of the new tree against 1.4's
ECO'd top proved 8,494 of 8,494 registers' next states and 205 of 205 outputs equal to the RTL and to the synthesized
netlist (before any timing change, recorded in run ``signoff-8``). It then reads the completion counts of every bank for the
1.0 GHz grade (see 1.0 GHz grade). That RTL is the frozen one now.

1.0 GHz grade
-------------

Release 1.5 is the 1.0 GHz speed grade: ``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, with the other targets of
the specification as they were (30 ps setup and 8 ps hold uncertainty, mesh budgets of 420 ps in and 470 ps out,
AXI4-Lite 1.1 ns each way, scan shift at 100 MHz). It carries 1.4's function, and both levels are built again in every
layer.

Release 1.3's layout at 1.0 ns. Before any change we timed 1.3's routed databases at the new periods, with OpenSTA
and propagated clocks on the SS and TT parasitics of sign-off's timing runs of 1.3's levels, and 1.3's constraints
with only the periods and the scan budget changed (``make timing-classes``). The layouts were built again from
release 1.4's commit ``85ecb3f`` and have ``signoff-6``'s final DEFs, hash for hash. Timed the same way at 1.111 ns,
they give ``signoff-6``'s +122.1 and +106.1 ps. Setup at SS by class of path:

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 10 46

   * - Level
     - Class
     - Failing / endpoints
     - Worst slack (ps)
     - Worst path
   * - bank
     - inside the bank
     - 0 / 8,756
     - +11.1
     - ``s5_line_entry[0]`` to ``u_tracker.rank[0][1]``
   * - bank
     - SRAM paths
     - 0 / 2,055
     - +17.2
     - ``u_sharer_ram3`` ``rd_out[52]`` to the enable of a sharer section's clock gate
   * - bank
     - ports
     - 0 / 587
     - +24.4
     - ``rst_n`` to ``snoop_set[1]``
   * - top
     - bank outputs into the top
     - 12 / 2,452
     - -4.9
     - ``u_bank3/snoop_exempt_core[0]`` to ``u_snoop_egress.mesh_snp_flit[75]``
   * - top
     - the top's own logic
     - 0 / 14,093
     - +32.7
     - ``u_link_array.free_second[1]`` to ``free_second[6]``
   * - top
     - top into bank inputs
     - 0 / 267
     - +25.2
     - ``u_request_ingress.arrival_flit[56]`` to ``u_bank2/lookup_valid``
   * - top
     - SRAM paths
     - 0 / 770
     - +547.1
     - ``u_retry_list.ram_address[1]`` to ``u_retry_ram_low`` ``addr_in[1]``
   * - top
     - ports
     - 0 / 371
     - +166.6
     - ``rst_n`` to ``bank_reset_n[3]``, bounded by one core cycle

Nothing fails at TT. Hold does not depend on the period, but three of 1.3's figures at FF are under the 10 ps that we
now want at sign-off (see Hold repair under Clocking).

The failing class. The worst path leaves the bank 536 ps after the bank's clock pin, which the clock reaches 210 ps
after the top's: about 250 ps of the bank's tree to the register, 139 ps of clock-to-output from a weakly driven QN
with 14.5 fF on it, and three buffers to the port. It then runs about 600 ps through the top's snoop egress: the
compare of the held snoops against the bank's eight completion slots, the candidate, the round-robin choice of bank,
the chosen bank's word and its pair, and only then the read of that pair's completion counts, a 32-way read of 8-bit
counts for the even and the odd core, into the flit's count fields (bits 60 to 75).

We fixed it in the RTL without adding a cycle. ``top_completion_counts`` reads the counts of every bank's candidate
pair, four reads in place of one, and ``top_snoop_egress`` picks among the four with the chosen bank, so the reads run
beside the choice rather than after it. The flit, its fields and the cycle in which it leaves are as before, and the
locked bench checks that the request and grant latencies stay at 7 and 8 cycles and that the home still takes one
request a cycle (``test=latency`` and ``test=workload``). Sign-off's equivalence and RTL checks of the release's top
against the RTL before the change (commit ``68dbb97``) prove the flit's every bit equal, the count fields included
(run ``signoff-8``). In run ``signoff-8`` the same endpoints have +117.2 ps at SS and the banks'
outputs into the top +107.8 ps, and the top's worst setup path, +104.0 ps, is
``g_bank[3].u_inflight_queue.waiting_any`` to ``u_completion_egress.mesh_cmp_flit[32]``.

Partition budgets. A path across the bank boundary runs from a register to a register, so at 1.0 ns it has
1,000 - 30 = 970 ps, where 1.3 had 1,081 ps and gave the top 600 ps each way and the bank 481 ps:

- Inputs. The top's part is a clock-to-output of about 90 ps and up to 250 um of buffered wire from the band to a
  bank's north edge, about 350 ps at SS with derates. The bank's part is a port buffer, at most 20 um of wire and the
  setup of the edge register, about 120 ps. The top takes 600 ps and the bank 370 ps.
- Outputs. The bank's part is the register's clock-to-output and the port buffer (295 ps in 1.3 for
  ``snoop_exempt_core[0]``), the top's part the wire and the snoop egress's choice of bank, about 550 to 600 ps. The
  top takes 670 ps and the bank 300 ps. We set this split before the count reads moved, and kept it once they had,
  since both sides close with it: in run ``signoff-8`` the bank's output ports have +117.7 ps at SS
  (``snoop_tag[9]``) and the banks' outputs into the top +107.8 ps.
- The top's scan and test ports keep 30% of the core cycle outside shift mode, 300 ps where they had 333 ps.

The sign-off configurations hold the same figures in their port tables (the bank's functional inputs 0.600 ns and
outputs 0.670 ns, the top's ``scan_*`` and ``test_mode`` 0.300 ns).

Flow settings. The grade changes these, and nothing else of the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Setting
     - Release 1.3
     - Release 1.5
     - In
   * - Periods of ``clk`` and ``axi_clk``
     - 1,111 / 2,222 ps
     - 1,000 / 2,000 ps
     - constraints, design and limits files
   * - Top's part of a bank input / output
     - 600 / 600 ps
     - 600 / 670 ps
     - ``constraints/filter_bank.sdc``
   * - Top's scan and test ports outside shift
     - 333 ps
     - 300 ps
     - ``constraints/home_agent.sdc``
   * - Setup / hold uncertainty between the clocks, layout flow only
     - 30 / 8 ps
     - 60 / 38 ps
     - ``constraints/home_agent.sdc``
   * - Hold aim, bank / top
     - 10 / 10 ps
     - 16 / 15 ps
     - ``flow/BLOCK/setup.tcl``
   * - Setup aim
     - 60 ps
     - 60 ps
     - ``flow/lib/repair.tcl``
   * - Bank's M5 strap pairs
     - every 5.4 um, 0.072 um apart
     - every 5.28 um, 0.168 um apart, one over every SRAM
     - ``flow/filter_bank/floorplan.tcl``

Repair takes SLVT cells where setup needs them, as before. In run ``signoff-8`` they came to 12.3% of the bank's
cells and 4.0% of the top's (1.3: 0.7% and 4.6%, limit 35%), and the bank's utilization to 53.8%. In run
``signoff-9`` (release 1.6) they were 13.2% and 7.2%, and in run ``signoff-10`` (release 1.7) they are 15.2% and 2.6%,
with the bank's utilization at 54.5%, inside the 53 to 55% that the targets check holds.

Clock trees, hold repair and the top's grid
-------------------------------------------

Release 1.6 keeps 1.5's RTL, constraints, outlines, macro places and pins, and changes how the layout is clocked,
how hold is repaired and where the top's M6 straps stand. Figures are at SS from run ``signoff-9`` unless the text
names another run.

Why 1.5's tree was late. In 1.5 the mean ``clk`` arrival in flat timing was 506.1 ps at the top's registers and
517.7 ps at the banks', against 438.8 and 449.2 ps in 1.3 on the same floorplan. The tree builder balanced each
bank's clock pin against the latest sink of the bank's slow view (``max_clock_tree_path``, 265 ps, an SRAM clock
pin), not against the bank's registers (227.2 ps), so the top's registers waited for that SRAM pin and buffers ahead
of each bank pin then delayed the banks by the 38 ps difference. That was so in 1.3 too. What 1.5 added came from the
tree builder's timing-driven mode at the shorter period. We traced the path from the ``clk`` pin to ``u_bank3/clk``
and to the top's registers on both routed tops (``scripts/clock_tree_paths.tcl``, extracted, mean of early and
late):

.. list-table::
   :header-rows: 1

   * - Part of the top's tree at SS
     - 1.3
     - 1.5
   * - Trunk, pin to the output of level 3
     - 124.1 ps
     - 152.9 ps
   * - Level 3 to ``u_bank3/clk``
     - 70.7 ps
     - 88.2 ps
   * - Level 3 to the top's registers, mean
     - 284.7 ps
     - 314.4 ps
   * - Levels to a register, mean
     - 11.68
     - 13.66
   * - Stacked buffers on the way (one clock load under 5 um away), mean
     - 0.32
     - 1.76

The trunk carries the same wire in both (467 and 445 um, nearly all M6), but 1.5 drove it with a BUFx4 at the pin, a
BUFx8 and a BUFx12, where 1.3 had BUFx12f, BUFx12f and BUFx16f, and its slews rose from 33 to 44 ps to 52 to 62 ps.
The branches to the top's registers gained two levels, most of them stacked buffers of about 19 ps each, to meet the
later bank pins. Rebuilt with ``-no_timing``, 1.5's tree came back to 1.3's shape and the mean arrival from 471.8 to
416.7 ps (placement estimates), and with 1.3's period it gave 462 ps, so the tighter period was the trigger. The bank's
own insertion grew from 215.2 to 227.2 ps by an extra level at its root (a BUFx12f 41 um inside the pin, then an
INVx2), of which the levels below gave back 19 ps.

The top's tree. The banks' pins no longer hang on the tree. The builder makes the tree of the top's registers alone,
and a trunk of its own carries ``clk`` from the pin to the banks (``flow/home_agent/clock.tcl``,
``build_block_trunk`` in ``flow/lib/clock.tcl``). The banks' pins lie 100 um apart on their north edges (x = 48, 148,
248 and 348 um; ``u_bank3``'s 32.4 um higher), and the pin is on the west edge at y = 238 um. In placement's estimates
a stop above every pin reached ``u_bank3``'s registers 31 ps later than a stop above every second one, since each
BUFx12f costs 20 to 40 ps at SS, so the trunk stops only above every second pin, counted back from the farthest (the
pins are taken from west to east): a root buffer at the pin, a stop above ``u_bank1`` and one above ``u_bank3``, with
``u_bank0`` and ``u_bank2`` on the wires that pass them. The router did not keep a double-width rule on these nets (every segment
came out tapered), so the trunk uses the default width.

Balance. A bank's registers sit its insertion delay behind its pin: 210.7 ps at SS, which the routed bank's slow view
records. The latest bank is ``u_bank3``, whose registers lie at the arrival of its pin plus that delay. The top's
register tree hangs on the latest trunk stop that its registers can wait for, so that they share the trunk with the
banks that far, and delay buffers beside its root then bring its mean to the latest bank's. Each nearer bank then gets
delay buffers ahead of its pin until its registers meet the top's, within the 30 ps of the trees' skew target.
``axi_clk`` gets a chain at its pin to meet ``clk``'s registers within 10 ps. A BUFx4 of these chains takes 26 ps at
SS in sign-off's timing, so a chain's last buffer then takes whichever size from BUFx2 to BUFx6f leaves the least gap.
BUFx4 is the slowest of those sizes at these loads, so the resizing can only shorten a chain, and a chain that stops
one buffer short keeps up to about half a BUFx4's delay. The balance uses placement's estimates, and the eco stage
sizes the last buffer of the ``axi_clk`` chain again on sign-off's extraction, where 1.6's layout read the two clocks
5.4 ps apart, and 2.0 ps after it.

The floor. No layout of this floorplan clocks the banks' registers earlier than the trunk's delay to ``u_bank3``'s
pin plus the bank's insertion, and the top's registers then wait for them. The top's register tree alone takes about
240 ps, so it does not set the figure. At SS in sign-off's timing of the top (mean of early and late,
``scripts/clock_tree_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Segment to ``u_bank3``'s registers
     - Cell (ps)
     - Wire (ps)
     - Arrival (ps)
   * - The pin's driver and 2 um to the root
     - 3.8
     -
     - 3.8
   * - Root at the pin, 173 um of wire to the stop above ``u_bank1``
     - 20.9
     - 30.8
     - 55.5
   * - Stop above ``u_bank1``, 325 um of wire to the stop above ``u_bank3``
     - 40.8
     - 54.2
     - 150.4
   * - Stop above ``u_bank3``, 4 um to the pin
     - 37.7
     - 1.0
     - 189.1
   * - The bank's own insertion, 210.7 ps in its slow view
     -
     -
     - 399.8

The second hop's net carries 232 um to ``u_bank3``'s stop, the drops to the pins of ``u_bank1`` and ``u_bank2`` and the
60 um branch back to the top's register tree, and its slew reaches 178 ps at the last stop, which makes that buffer slow
too. Those side loads on the long hop, and M6 at its default width, are what stand between the result and the floor
of a trunk that serves ``u_bank3`` alone. We did not build that trunk, so we give no figure for it.

Bank tree. The bank's leaves aim at a slew of 45 ps at the registers rather than the 36.5 ps that the libraries'
pace sets (``flow/filter_bank/clock.tcl``). That takes a level out of the tree and the bank's insertion from 227.2 ps
(1.5) to 210.7 ps, and its worst slew at a register stays under the 60 ps that sign-off allows at TT.

Hold repair. 1.5 aimed at 16 and 15 ps because sign-off had read the bank's hold up to 4.5 ps below the flow's aim at
FF in development runs. Timed end by end against sign-off's FF run on 1.5's routed levels, two causes explain the
difference:

- The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
  read. Each stage read them before it had parasitics, so the flow timed every input port from a register 2.1 ps late
  of the mean at FF, where sign-off picks one at the mean. It put the bank's input ports 2.1 ps on the hopeful side
  on average (2.7 at most) and its scan input 4.0 ps.
  Each stage now reads the constraints again once its parasitics stand (``constrain_on_parasitics`` in
  ``flow/lib/stage.tcl``).
- The router's own extraction read up to 16% less capacitance than sign-off's on the top's long clock wires, which
  put the banks' clock pins 10 ps early, and 0.5 ps on the average scan link (2.1 ps at most in the bank, 3.4 ps at
  its other registers and 4.4 ps at its SRAMs). The eco stage now reads the
  routed layout's parasitics from OpenROAD's extraction of its DEF with the platform's via resistances, which is
  sign-off's own, byte for byte.

Derates, the libraries, the corner count of a session and the modes moved no end by more than 0.1 ps. With both
causes closed the aims fall to 10 ps at the tree and route stages, and to 11 ps in the bank and 11.5 ps at the top in
the eco stage, which repairs only the ends that miss. Hold repair may now use the kit's delay cells HB2xp67 to
HB4xp67, which the rule against the kit's slow xp sizes had barred. One of them mends an end that took two to four
buffers. Buffers whose worst hold path runs between ``clk`` and ``axi_clk`` are counted apart, since the designed
clock offset needs them (see Clocking). Hold slack before repair, at FF, from each level's tree stage
(``scripts/hold_bins.py``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Bank links, 1.5
     - Bank links, 1.6
     - Bank other ends, 1.5
     - Bank other ends, 1.6
     - Top links, 1.5
     - Top links, 1.6
     - Top other ends, 1.5
     - Top other ends, 1.6
   * - under -50
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - -50 to -40
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 67
     - 1
   * - -40 to -30
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 43
     - 108
   * - -30 to -20
     - 1
     - 0
     - 17
     - 13
     - 0
     - 0
     - 38
     - 14
   * - -20 to -10
     - 2
     - 2
     - 40
     - 64
     - 1
     - 0
     - 12
     - 47
   * - -10 to 0
     - 2
     - 1
     - 61
     - 85
     - 2
     - 3
     - 27
     - 28
   * - 0 to 5
     - 7
     - 8
     - 45
     - 66
     - 31
     - 20
     - 11
     - 14
   * - 5 to 10
     - 33
     - 24
     - 66
     - 55
     - 199
     - 192
     - 19
     - 8
   * - 10 to 15
     - 138
     - 120
     - 77
     - 35
     - 957
     - 1,004
     - 27
     - 29
   * - 15 to 20
     - 2,158
     - 2,168
     - 202
     - 175
     - 5,583
     - 5,587
     - 133
     - 94
   * - over 20
     - 2,956
     - 2,974
     - 10,970
     - 10,985
     - 1,731
     - 1,698
     - 17,981
     - 18,015
   * - Ends
     - 5,297
     - 5,297
     - 11,478
     - 11,478
     - 8,505
     - 8,505
     - 18,358
     - 18,358

The 1.5 columns come from a replay of 1.5's tree stage up to its hold repair, whose worst ends matched the release's
own report. The scan links are as before, since the chains follow the same leaves; what changed is what repair spends
on them. In run ``signoff-9`` repair put 429 hold cells in the bank and 789 at the top, 15 of them on paths between the
clocks (release 1.5: 1,261 and 2,295, 48 between the clocks), and sign-off reads hold at FF of +11.1 ps in the bank,
+11.5 ps at the top, and +11.1 ps in flat timing (+11.7 ps in shift mode). Release 1.7's layout, with the same flow,
has 363 and 779 hold cells (15 between the clocks) and +11.1, +11.6 and +11.1 ps (+11.5 ps in shift mode) in run
``signoff-10``. The top's eco stage aims 1.5 ps past 10,
since flat timing of a development build read a bank's scan output into the top's chain segment 1 ps below the top's
own timing on the bank's views.

The top's grid. Sign-off feeds each bank's current into the middle and the two ends of every M5 supply pin, so the
drop at a bank also grows with the length of pin between those points and the nearest M6 strap of its rail. In 1.5
the VDD straps stood 0.84 um from the pins' middle and the VSS straps 0.46 um, and 6.45 of the 17.0 mV at
``u_bank1`` lay in that stretch of M5. Each VSS and VDD pair of M6 straps is now centred on the banks' mid-height
(straps 0.288 um wide, 0.096 um apart, a pair every 5.4 um, offset (206.28 / 2 - 0.192) mod 5.4 = 0.348 um from the
core's south edge, derived from the bank's height in ``flow/home_agent/floorplan.tcl``), every rail 0.19 um from the
pins' middle. ``u_bank3``'s raise of 32.4 um is six M6 pitches, so it keeps the phase, and the floorplan stops if that
ever changes. No strap is added, M7 to M9 and the chip's landing points are as before, and no track is lost. Widening
or adding M8 and M9 straps also met the aim in trials on 1.5's layout (1.31% to 1.67%), but would take tracks that the
integration notes leave to the chip. Sign-off's model ties a bank's current to three points of each pin, so the gain
is mostly in that model; in silicon the current enters along the whole pin, where 1.5's grid already dropped under
0.5%.

Known weaknesses
----------------

These were found by the models, the bench, the runs or by reading the RTL and the flow, and stay as they are.

- A waiter parked on an entry for another line, because the tracker was full or its set had an eviction in flight,
  can be passed by a newer request for its own line. The interface note states the narrower order.
- A core that is slow to send its GrantAck holds up every waiter behind it on that entry.
- The oldest-entry choice leaves out entries that are installing or closing, so a request on a full tracker can join
  the second or third oldest. A replayed waiter never joins the oldest entry, so the bench reaches these cases with
  new requests, sent one a cycle while the second oldest installs (``oldest_third`` in the latency run).
- A set's queue ends when its entry grants, or starts a round for, a waiter of another set that stood ahead on its
  list. A moved waiter behind that waiter can then be passed by new requests of its set until its own replay, which
  may move it again and make a new queue.
- In the bank the eligible-way mask ANDs in the valid bits, which are all ones whenever a victim is chosen, so a
  mutant there can't be caught.
- Two more of the bank's mutants change nothing that the interface fixes, so no test catches them. One changes which
  entry's snoops the sender takes next (the interface leaves the order between entries free, and every entry still
  sends all its snoops). The other makes an install wait for a second release credit while another entry's follow
  token holds the first, which delays a Grant by 1 to 13 cycles only when another round of the same bank has just
  been granted, a case outside the latency bound's "without contention".
- A mutant that makes one entry of a bank count always as after the last one taken in the follow-token rotation lets
  that entry's token go at most one ahead at each of its own GrantAcks, and starves no entry. The interface fixes no
  order between the follow tokens of different entries, so no test catches it.
- A mutant that drives one clock gate of a bank's sharer write queue from the inverted clock makes that entry store
  its word half a cycle early. The stored values are the same, and the only difference, a drain that frees the entry
  one cycle sooner under a write backlog, changes no outcome or order that the interface fixes, so no test catches it.
- The replay slot's wait for its link in state LINK never waits, because the link always arrives the cycle after the
  reservation; its arm is excluded from coverage with that reason.
- The DR-6 case of ``test=review_flow`` failed for a few seeds (the simulator's 35 and 60 and the bench's 319 and 339,
  out of 1 to 400 of each) because the bench's random stall of the completion port could last the whole window in
  which a Retry must leave while snoop credits are withheld. The test now holds that stall off for the window and
  fails if the stall is in force in it, and all 800 of those runs pass. The simulator's seed 35 and the bench's seed
  319 are listed runs of ``make bench``.
- Internal reads of the 28-entry tracker arrays use 5-bit indexes, which synthesis reports as able to pass the end.
  Only the acknowledge's index comes from outside, and it is now range-checked at the bank's edge.
- The spare-cell ECO test cases in ``tests/cases/eco_*.eco`` name cells and nets of one routed top, so they must be
  written again (``make eco-cases``) with every new top. On a top that they no longer match, ``make test-metal-eco``
  and ``make test-spare-eco`` fail, because the test patches name cells and nets that the top lacks and a bad patch
  stops on another fault than the one that it names.
- The bank grid's margin rests on sign-off's model of SRAM current, injected at the middle of each M4 supply pin. A
  pin that draws its current elsewhere along its length, nearer an end, would see a longer run of M4 to the strap pair
  over the middle, and the derivation in section Power would no longer bound its drop.
- The per-bank completion-count reads cost four 32-way reads of two 8-bit counts in place of one, for the 1.0 GHz
  grade's setup slack.
