Soapstone-HA plan
=================

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
900 MHz. It tracks which pairs of cores may hold each line homed at the stop, answers their read requests, and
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

The home accepts one request a cycle. Each bank takes one lookup a cycle. Cycle 0 is the cycle in which the flit is
valid at the input pins.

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
with a queued write takes the queued word. A lookup compares its set with the lookups and installs ahead of it and waits
until the older one has queued its writes and made its entry, so only same-set traffic loses cycles: lookups to one
set issue four cycles apart. An install waits for older same-set lookups in the same way. A ready install that has a
release credit starts within 9 cycles even under back-to-back lookups, because after seven cycles held back it takes
one lookup slot.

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
     - Sign-off's count (``signoff-6``)
     - Planned size
   * - ``filter_bank``
     - 22,000 (28 tracker entries)
     - 21,859
     - 44,000
   * - ``home_agent``
     - 21,000 (14,000 before the corrections above)
     - 21,075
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
   ``u_bank3`` is raised 32 um to clear it. A band about 60 um tall along the north edge holds the top's logic and the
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

``clk`` is the 900 MHz core clock. ``axi_clk`` is made by the chip's clock generator from the same source at half the
rate, so each of its rising edges coincides with every other rising edge of ``clk``. Both enter on the west edge. The
top's ``clk`` tree runs along the band to each bank's clock pin and the top's registers. The tree builder balances a
bank's pin against the latest clock path of the bank's view, which ends at an SRAM, while the bank's registers sit
farther behind the pin, 213 ps at SS on average (run ``signoff-4``). Buffers ahead of each bank's pin then bring the
banks' registers to the top's. The bank's view step records that mean insertion delay, and the top's clock script
reads it, so a change to the bank's tree reaches the top's buffers without a figure set by hand. The bound is 30 ps at
SS between the mean arrivals, the skew target of the trees. ``axi_clk`` gets its own small tree to the AXI4-Lite
registers, built to the same insertion delay as the ``clk`` tree, and paths between the two clocks are timed as
synchronous. Commands from the AXI domain into the ``clk`` domain are levels or toggles, because an ``axi_clk`` cycle
lasts two ``clk`` cycles, and the counters count in the ``clk`` domain.

The chip's clock generator may leave an offset between the two pins. Flat timing of the functional mode at SS and FF,
with ``axi_clk``'s pin moved each way, passes with ``axi_clk`` up to 37 ps after ``clk`` and up to 23 ps before it
(run ``signoff-6``, ``make check-clock-offset``; 39 and 37 ps in releases 1.1 and 1.2). Hold at FF between the clocks
sets both figures, so they belong to this layout and are measured again with each one.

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

Hold repair. The tree stage repairs hold to 10 ps past each check at both corners, and the global-route stage only at
the ends that miss that aim (``-hold_missed_only``), as the ECO stage does. The 10 ps stays: hold inside a bank reads
4 to 6 ps worse in flat timing than in the bank alone, and the margin leaves room for that. Each repair has a stated
limit of 20% of the level's instances (``flow/lib/repair.tcl``), its figures go to the stage's
``*_hold_repair.txt``, and a repair that reaches the limit fails the stage. In 1.1 the tree stage stopped at its
default limit with a warning that went unnoticed. Setup repair aims 60 ps past each check, since it stops at the
first slack that meets its aim: without the margin the top came out of the flow at +48 ps, 27 ps below 1.1, whose
surplus was incidental (development run).

Each level's chains are handed off as a scan DEF, which ``make views`` compares flop by flop with the final netlist.
Every scan flop passes on the complement of what it holds, so a chain inverts when its flops and the inverters on it
are odd together. The integration notes' section Test gives the shift procedure and each chain's length and inversion.

Power
-----

Each bank has M1 and M2 follow-pin rails and M5 straps over the core and across the macros' M4 power pins, and its
power pins are on M5. The top has rails and M5 straps in the band, M6 straps over the whole die that land on the banks'
M5 pins, M7 straps every 10.8 um, and an M8 and M9 mesh with a strap of each rail every 10 um. We take the chip grid to
land on every M9 strap of each rail at points 40 um apart along the strap, 270 points a rail.

The four banks draw most of the tile's current through the top's grid. With M7 every 21.6 um and M8 and M9 every
20 um, the top's drop at the banks was 4.6% of VDD and 3.3% of VSS (a development run of the sign-off drop check),
most of it along the M9 and M7 straps, whose sheet resistance is 0.4 ohm. Halving the pitch of M7 to M9 brought it to
2.2% and 1.7% on the same cells. M8 and M9 carry no signal, and the rules allow them no wider than 2 um, so density
rather than width was the remedy.

The 3% static drop is shared between the levels, since their drops add: 0.5% inside a bank and 2.5% in the top. Each
256x64 is taken at 2.0 mW and each 32x46 at 0.5 mW, so a bank's macros draw 16.5 mW and the tile's 70 mW, which is
why the top's drop is run in the first full pass.

Sign-off adds these figures to each SRAM's typical Liberty power. At the typical corner on the bench's sustained
workload it gives these parts (run ``signoff-6``):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Bank
     - Top, with the four banks
   * - Clock
     - 0.97
     - 2.11
   * - Sequential
     - 1.54
     - 2.23
   * - Combinational
     - 1.15
     - 1.09
   * - Macro
     - 39.69
     - 182.50
   * - Total
     - 43.35
     - 187.92

A bank's macro part is the specification's 16.5 mW over 23.19 mW from the Liberty. The top's holds its two retry-list
macros and each bank at the 43.35 mW of its own run. Leakage (1.20 and 0.32 mW) lies within these parts. Since both
figures are summed for every SRAM, the power and the static drop that follows from it are conservative estimates.

Cells are LVT, with SLVT only where timing repair needs it and at most 35% of cells at each level.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after release can be made in the metal and via layers alone. A
cluster is two rows, about 3.3 x 0.54 um:

- a NAND2, NOR2, XOR2, inverter, buffer, AOI21, OAI21 and AO22 on one row, every input tied to the row's tie-low cell
  and every output open. The kit has no 2:1 mux, so the AO22 with the cluster's inverter on the select makes one.
- two scan flops (``SDFHx1``, the design's own kind) on the row above, with their data input on the row's tie-low cell.

The bank takes 14 clusters, 140 cells or about 0.57% of its 24,750 routed cells (run ``signoff-6``), on an even
lattice over its rows. The top takes 15 clusters, 150 cells or about 0.58% of its 25,757 in the same run, at the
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
chip is made, so that only the metal and via masks change. Release 1.2 was the first such change (the ID register's
revision byte on release 1.1's top). Release 1.3 rebuilt every layer and needs a full mask set. Release 1.4 is the
first functional change made this way: an acknowledge of the current epoch for tracker entry 28 to 31 is logged as
error 5 and left out of ACKS (the interface's sections Snoops and acknowledges, Error codes and Steppings), wired
from spare gates of clusters 2 and 8 on release 1.3's routed top.

The frozen design is release 1.3, and its RTL, bench, constraints and flow stay as they are, so that ``make`` still
rebuilds 1.3's database at both levels, bit for bit. The ECO is kept apart from it:

- ``eco/ack_entry_error/rtl.patch`` and ``bench.patch`` change the RTL and the bench. ``eco.mk`` copies ``rtl/``,
  ``tb/`` and the design file to ``build/eco/src``, applies both patches there, and points the copy's design file at
  the copy, with the new directed test (``test=ack_entry``) added to the bench's runs. ``tb/`` itself stays equal to
  the locked bench.
- The copy's RTL is synthesized as the top is (``build/eco/synth.v``). Nothing is placed from that netlist: sign-off
  proves the ECO'd layout equal to it and to the patched RTL.
- ``eco/ack_entry_error/spares.eco`` is the netlist patch, by hand, in the base's net names. The stage
  ``flow/stages/spare_eco.tcl`` applies it to 1.3's final database and writes ``build/eco/home_agent``.
- ``signoff/home_agent_eco.toml`` is the ECO's sign-off configuration. It includes the top's locked limits and the
  parts it shares with ``signoff/home_agent.toml``, reads the patched copy and the ECO'd layout, holds a ``[frozen]``
  table against 1.3's routed top and sets goals of its own: no cell added, removed, resized or moved, and at most the
  nets that the patch touches routed again. The banks are 1.3's.

``make signoff`` builds 1.3 at both levels, then the ECO, runs sign-off on ``filter_bank``, ``home_agent`` and
``home_agent_eco``, writes the hand-off views from the ECO'd top with 1.3's bank, and runs the project's checks on
1.3 and on the ECO'd top (``check-eco``).

The stage extends release 1.2's ``flow/stages/metal_eco.tcl``, which stays as it was and is still tested on each
release's own top (``make test-metal-eco``). A patch may now declare new nets (``net NAME``), wire a spare's inputs
and output onto new or existing nets, move an input of a functional cell onto a net that a spare drives, and take the
old driver off a net that a spare takes over. Any other row on a cell that is not a spare is refused, as are a cell
or net that the netlist lacks, a pin that is not on the net that its row names, a new net that the netlist already
holds and a spare already in use. ``make test-spare-eco`` shows each on a bad patch in ``tests/cases``. The stage
checks the whole patch before it changes anything, removes the wires of the nets whose pins changed, routes them again
with their global routes on M2 to M4, and stops on a routing violation, an open net, a net without a driver or load,
or a cell that moved.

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
slacks.

A patch names nets by its base's netlist, so it belongs to its base. A fix on a release that was itself an ECO takes
that release's database as its start, so that its mask list is the change from the previous stepping.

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
were rebuilt on it with the outlines unchanged (run ``signoff-2``). That RTL is the frozen one now.

Known weaknesses
----------------

These were found by the models, the bench or by reading the RTL, and stay as they are.

- A waiter parked on an entry for another line, because the tracker was full or its set had an eviction in flight,
  can be passed by a newer request for its own line. The interface note states the narrower order.
- A core that is slow to send its GrantAck holds up every waiter behind it on that entry.
- The oldest-entry choice leaves out entries that are installing or closing, so a request on a full tracker can join
  the second or third oldest. The bench reaches the installing case by releasing a last acknowledge 9 to 11 cycles
  after a GrantAck, a window that it can't confirm from the ports, so an RTL change that moves the window would leave
  that case untested without a failure.
- In the bank the eligible-way mask ANDs in the valid bits, which are all ones whenever a victim is chosen, so a
  mutant there can't be caught.
- Two more of the bank's mutants change nothing that the interface fixes, so no test catches them. One changes which
  entry's snoops the sender takes next (the interface leaves the order between entries free, and every entry still
  sends all its snoops). The other makes an install wait for a second release credit while another entry's follow
  token holds the first, which delays a Grant by 1 to 13 cycles only when another round of the same bank has just
  been granted, a case outside the latency bound's "without contention".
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
