signoff-6: release 1.3, scan chains by clock leaf and hold repaired only where it misses
=========================================================================================

This run makes release 1.3. Both levels are built again in every layer from release 1.2's RTL (ID 0x53484102).
The function, the floorplan, the pins and the constraints are unchanged. The flow now reorders the scan chains by
clock leaf once the tree stands and repairs hold after global routing only where it misses, to give back the area
and power that 1.1's 8,192 hold buffers took at the top (the plan, section Clocking, paragraphs Chain order and Hold
repair). The run is one ``make signoff THREADS=8 FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``9b88b73`` with an empty ``build/``: both levels from RTL to GDS, the sign-off command on each, the
hand-off views with their checks, the ECO stage's test on the routed top, then the project's own checks.
``signoff run --release`` then ran at each level on the same build. The bench is the specification's copy, unchanged,
which sign-off's lock check holds.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 90 min and returned 0.

The whole runs recorded their figures (``--record``), so their record check had nothing to compare; the release runs
compared every figure with the renewed ``signoff.csv`` and passed. Against release 1.2 the frozen check is gone, as
1.3 is a new base.

Own checks of ``make signoff``:

.. code-block:: text

   pass keep-out home_agent: no pin or obstruction in (366.144, 0) to (396.144, 30) um on any layer
   pass Pad home_agent: no obstruction or pin on Pad
   pass signal pins home_agent: 486 pins, each with the layout's shapes on the layout's layer
   pass supply pin home_agent VDD: 26 shapes on M8, 39 shapes on M9, as the layout's terminal and VDD wires there
   SCAN DEF PASS: filter_bank 4 chains of 1324, 1324, 1324, 1325 flops; home_agent 20 chains of 1558, 1559, ...,
       1559, 73 flops
   patch tests/cases/eco_spare_inverter.eco: 1 groups, 3 pins, 3 nets routed again
   the ECO stage stops as it must on tests/cases/eco_missing_cell.eco
   the ECO stage stops as it must on tests/cases/eco_not_spare.eco
   the ECO stage stops as it must on tests/cases/eco_missing_net.eco
   the ECO stage stops as it must on tests/cases/eco_in_use.eco
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET X PASS: 4 control outputs known after every reset
   RESET X PASS: 11 control outputs known after every reset
   pass flat timing func slow: setup 113.9 ps, hold 27.4 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 429.5 ps, hold 9.3 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6387.1 ps, hold 30.6 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6665.0 ps, hold 11.0 ps, 0 drivers without parasitics
   largest offset of axi_clk after clk: 37 ps, limited by hold from clk to axi_clk at fast
       (scan_in[19] to u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/SI, slack 37.445 ps)
   largest offset of axi_clk before clk: 23 ps, limited by hold from axi_clk to clk at fast
       (u_registers.clear_toggle$_DFFE_PP_/QN to u_counters.clear_seen$_DFF_P_/D, slack 23.898 ps)
   CLOCK OFFSET PASS: flat timing with axi_clk 37 ps after clk and 23 ps before it
   pass utilization: 53 to 55% of the routed bank's core (53.4%)
   check_targets: filter_bank meets its targets
   note clocks: clk at the registers of top (8432): mean 438.8, 425.1 to 450.0 ps
   note clocks: clk at the registers of filter_bank (21188): mean 449.2, 429.0 to 466.0 ps
   note clocks: axi_clk at the registers of top (73): mean 429.5, 429.1 to 430.2 ps
   check_targets: home_agent meets its targets
   GATESIM CORE RESET PASS
   GATESIM REGISTERS PASS
   the gate-level register check fails as it must on a netlist whose read data bits 0 and 1 are swapped
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)
   pass identical, top_wire_longer, block_wire_moved; pass truncated, unnamed_layer, missing_top, missing_map: fails

Layout
------

.. image:: signoff-6/home_agent.png
   :alt: Routed top level, signoff-6
   :width: 480

.. image:: signoff-6/filter_bank.png
   :alt: Routed bank, signoff-6
   :width: 160

The pictures were drawn by ``scripts/layout_picture.tcl`` from each level's final DEF of this build, as
``make picture-home_agent PICTURE_STAGE=final`` draws them. ``signoff-6/excerpts.txt`` holds the flow's reports on
chains and hold buffers and the sign-off slack items quoted below, and ``signoff-6/mask_list.rst`` the mask list.

The floorplans are those of 1.1 and 1.2: the same outlines, macro places, power grid, pin plan and pin places, and
the same spare clusters by count (14 in the bank, 15 at the top). The top's clusters stand where this run's trial
placement put the most logic.

Hold buffers
------------

Hold buffers in each stage's database, and what each one finally drives through repeaters: scan inputs alone, or
functional ends (data inputs, SRAM inputs, the banks' pins, ports). The counts are cumulative. Release 1.1's come from
the same report on its databases (development run on the 1.1 build).

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank, 1.1
     - Bank, 1.3
     - Top, 1.1
     - Top, 1.3
   * - Tree
     - 2,116 (1,232 scan, 884 functional)
     - 906 (48 scan, 858 functional)
     - 5,304 (4,318 scan, 986 functional), stopped at its limit
     - 1,097 (264 scan, 833 functional)
   * - Global route
     - 2,949 (1,749, 1,200)
     - 913 (50, 863)
     - 8,166 (6,971, 1,195)
     - 1,113 (280, 833)
   * - ECO, final
     - 2,956 (1,756, 1,200)
     - 918 (51, 867)
     - 8,192 (6,997, 1,195)
     - 1,117 (284, 833)

Each stage's own share: the bank's tree, global route and ECO stages added 906, 7 and 5 (1.1: 2,116, 833 and 7), the
top's 1,097, 16 and 4 (1.1: 5,304, 2,862 and 26). The tree stage's count includes the few that its setup repair
inserts (13 in the bank, 18 at the top). Neither repair came near its limit of 20% of the instances
(``*_hold_repair.txt``): the bank's tree stage used 906 of 5,236 and the top's 1,097 of 5,326.

The top holds 1,117 hold buffers, against the target of at most 4,096 and the trace's estimate of about 2,000. What is
left is mostly functional: 833 buffers on data and SRAM inputs, where the SRAMs need about 50 ps of hold at every
corner, about what 1.1 had (1,195). The 284 on scan inputs serve the links that still cross leaves (312 at the top),
the bank-to-top joins at the head of each bank segment, and the chains' entries from their ports. The bank's 918 are
below 1.1's 2,956.

Scan links
----------

From the clock-tree stage's report ``scan_links.txt``, before any repair, with parasitics estimated from placement.
"By place" is the stitch's order on this run's tree, "by leaf" the order after the reorder. Skew is the timer's view
of a hold check at FF (late capture clock less early launch clock, with the common path's credit); a link misses hold
with no margin at either corner. 1.1's figures come from the same report on a replay of 1.1's tree stage (development
run on the 1.1 build; it reproduced 1.1's tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, 1.1
     - Bank, by place
     - Bank, by leaf
     - Top, 1.1
     - Top, by place
     - Top, by leaf
   * - Flop-to-flop links
     - 5,293
     - 5,293
     - 5,293
     - 8,485
     - 8,485
     - 8,485
   * - Across main-tree leaves
     - 1,928
     - 1,928
     - 124
     - 4,401
     - 3,145
     - 312
   * - Skew across leaves, median / max (ps)
     - 10.8 / 23.6
     - 10.8 / 23.6
     - 11.9 / 20.2
     - 12.8 / 34.3
     - 12.1 / 30.9
     - 11.3 / 33.6
   * - Skew over all links, median / max (ps)
     - 7.2 / 23.6
     - 7.2 / 23.6
     - 0.6 / 20.2
     - 7.5 / 34.3
     - 7.0 / 30.9
     - 0.2 / 33.6
   * - Scan inputs that miss hold
     - 33
     - 33
     - 2
     - 1,416
     - 505
     - 7

The bank's tree and placement are 1.1's, so its order by place is 1.1's too. The chains keep their flops, so their
lengths are those of 1.2: 1,324 or 1,325 in a bank, 1,558 or 1,559 on the top's 19 ``clk`` chains with the bank
chains as whole segments, and 73 on the ``axi_clk`` chain. The largest skew still across leaves is as large as
before, since each run keeps its last flop where the stitch put it (the plan gives why), but most crossings now launch
on the later clock.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-4``
     - Bank
     - Top, ``signoff-4``
     - Top
   * - Setup slack SS, TT, FF (ps)
     - +98.7, +221.4, +271.3
     - +122.1, +230.8, +275.2
     - +82.8, +354.3, +456.1
     - +106.1, +349.6, +448.7
   * - Hold slack SS, TT, FF (ps)
     - +26.2, +15.8, +9.7
     - +21.3, +17.5, +7.1
     - +23.4, +13.7, +9.6
     - +27.4, +15.6, +9.3
   * - Setup slack in shift mode, SS (ns)
     - +6.610
     - +6.625
     - +6.452
     - +6.388
   * - Static drop, VDD and VSS
     - 0.484%, 0.492%
     - 0.484%, 0.492%
     - 2.229%, 1.719%
     - 2.229%, 1.719%

Flat timing of both levels' netlists (``make check-flat-timing``) gives +113.9 ps setup at SS and +9.3 ps hold at FF
in the functional mode, and +30.6 ps (SS) and +11.0 ps (FF) hold in shift mode. Release 1.2's were +89.8 ps setup
and +9.6 ps hold in the functional mode, so flat setup rose by 24.1 ps.

Setup rose at both levels and flat, since setup repair now aims 60 ps past each check (the plan, Hold repair): the
bank by 23.4 ps, the top by 23.3 ps. Hold at FF stays above zero with the 10 ps aim. The bank's worst hold moved from a
link inside the tracker to its ``scan_in[3]`` port (+7.1 ps at FF): the chain's first flop is now in the latest leaf,
which is later than the flop that 1.1's order by place put there. The port's budget is the specification's, and the
top drives it from its own port, where flat timing judges it.

Worst paths (sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Slack
     - From, to
   * - Setup, SS
     - bank
     - +122.1 ps
     - ``s5_line_entry[0]$_DFF_P_/QN`` to ``u_tracker.rank[0][1]$_DFFE_PP_/D``
   * - Hold, FF
     - bank
     - +7.1 ps
     - ``scan_in[3]`` to ``u_tracker.count[13][2]$_SDFF_PP0_/SI``
   * - Setup, SS
     - top
     - +106.1 ps
     - ``u_bank3/snoop_exempt_core[0]`` to ``u_snoop_egress.mesh_snp_flit[75]$_DFF_P_/D``
   * - Hold, FF
     - top
     - +9.3 ps
     - ``g_bank[2].u_inflight_queue.g_slot[7].request_word[49]$_DFF_P_/QN`` to
       ``g_bank[2].u_inflight_queue.g_slot[5].request_word[54]$_DFF_P_/SI``

The top's worst setup path is the same kind as 1.1's: a bank's snoop output through the snoop egress's select logic
to a flit register.

Clock offset (``make check-clock-offset``): flat timing passes with ``axi_clk``'s pin up to 37 ps after ``clk``'s and
up to 23 ps before it (1.2: 39 and 37 ps). Both limits are hold at FF across the clocks. Later is limited by
``scan_in[19]``, which the functional mode times against ``clk``, into the first flop of the ``axi_clk`` chain; earlier
by a toggle from the AXI4-Lite registers into the counters (``u_registers.clear_toggle`` to ``u_counters.clear_seen``),
which had 37 ps of hold in 1.2's layout and has 23.9 ps in this one. Hold repair aims at 10 ps, so slack beyond that
on a path between the clocks is what placement and routing leave, and it moves with each layout. The mean clock
arrivals at SS are 438.8 ps at the top's ``clk`` registers, 449.2 ps at the banks' (10.4 ps later, within the
30 ps bound) and 429.5 ps at the ``axi_clk`` registers.

Power
-----

Sign-off's power at the typical corner on the bench's sustained workload (``test=workload``), in mW. The tile is the
top with its four banks. The top's own part is the tile less four times the bank's total; it holds the top's cells
and its two retry-list SRAMs.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Bank, ``signoff-4``
     - Bank
     - Tile, ``signoff-4``
     - Tile
   * - Clock
     - 0.966
     - 0.972
     - 2.636
     - 2.110
   * - Sequential
     - 1.532
     - 1.536
     - 2.224
     - 2.228
   * - Combinational
     - 1.173
     - 1.150
     - 1.067
     - 1.092
   * - Macro
     - 39.677
     - 39.692
     - 182.491
     - 182.496
   * - Total
     - 43.349
     - 43.350
     - 188.419
     - 187.925
   * - Leakage, within the parts above
     - 1.206
     - 1.203
     - 0.322
     - 0.324
   * - The top's own part
     -
     -
     - 15.02
     - 14.53

The top's clock power fell by a fifth (2.64 to 2.11 mW): on this placement its tree came out with 1,021 buffers,
against 1,181 in 1.1.
The hold buffers that went away were mostly on scan inputs, which toggle with their flops' outputs but drive only a
scan input each, so the workload's power changed little: the tile draws 0.49 mW less. The bank's power is unchanged
within 0.01 mW. Neither sign-off nor the flow reports power in shift mode, so it is not given.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-4``
     - Bank
     - Top, ``signoff-4``
     - Top
   * - Placed cells (sign-off)
     - 26,745
     - 24,750
     - 32,757
     - 25,757
   * - Cell area (um2)
     - 4,180.9
     - 4,034.1
     - 5,638.5
     - 5,035.3
   * - Utilization, the project's figure
     - 54.23%, 54.10% without spares
     - 53.43%, 53.30% without spares
     - 79.82%, 79.80% without spares
     - 79.24%, 79.22% without spares
   * - Wire length (um)
     - 231,788
     - 246,913
     - 280,139
     - 295,079
   * - SLVT share of cells
     - 0.8%
     - 0.7%
     - 1.1%
     - 4.6%

The project's utilization counts cells, taps and macros over the core, as the flow's reports and ``make check-targets``
do; at the top the banks count as macros. The figures without spares take the spare and tie cells out (23.1 um2 in a
bank, 24.7 um2 at the top), computed once on this run's final DEF with the same formula. The bank keeps to its target of 53 to 55% of the routed bank. Wire length grew by 6.5% in the
bank and 5.3% at the top: the reordered chains' links between leaves are longer than links by place. The top's SLVT
share grew from 1.1% to 4.6%, well under the 35% bound, as setup repair now aims 60 ps past each check.

ECO stage and masks
-------------------

``make test-metal-eco`` applied the test patch ``tests/cases/eco_spare_inverter.eco`` to this run's routed top in
``build/eco_test``: ``spare_12_inv`` takes the place of inverter ``_24259_`` of the read data logic, with the same
input ``_11991_`` and output ``_11992_``, and three nets are routed again. The stage then stopped on each of the four
bad patches. ``make mask-list`` compares the top's GDS with that test's GDS: M2 to M6 and V1 to V5 differ, 10 of 49 layers (``runs/signoff-6/mask_list.rst``). These are the masks that a
metal-only ECO of this kind on 1.3 touches. Release 1.3 itself needs a full mask set, as its base layers are new.

Hashes
------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``filter_bank/final.def``
     - ``19098a3e81a9efbe5221f186c39b5be6f84532dcfb36177c993a68c396beb0c0``
   * - ``filter_bank/final.gds``
     - ``6813ea21975cf171a7bc60bbc56ea88dceb324b7dd595167c71b321dc6f81539``
   * - ``filter_bank/final.v``
     - ``266b31620c072fed7244a24280cd013fd4aae1cd1114d05d3697d0cbb8534e9e``
   * - ``home_agent/final.def``
     - ``10b2ed99fbfd9613eeab9f1b24a6d0820d0ce3bde599937d8ebfce98ed0a18fb``
   * - ``home_agent/final.gds``
     - ``a167cdc5e8b84cebc81805180a289253223b666ac2a9bf7516f0921f6be1b7c4``
   * - ``home_agent/final.v``
     - ``cd10f29efc469f774f9444c8f49330671e40e8aae9a183d0b73a4abf4e288d53``

A development build of the same commit at 8 threads gave the same final DEF and netlist at both levels. The views'
manifest says "commit 9b88b73, with local changes": the whole runs' ``--record`` had rewritten ``runs/signoff.csv``
in the clone before ``make views`` ran, and no other file had changed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``9b88b73`` with an empty ``HOME`` and 8 threads gave "11 passed, 0 failed" in 948 s,
beside this run's own checks on the same machine: 486 s for sign-off's bench, coverage and mutants at both levels,
253 s for the early sign-off, 118 s for the equivalence check's own test, and 91 s for the rest. CI stops at
placement, so it sees the chains in their order by place, which its chain check and the early sign-off judge.

Development runs
----------------

The first version of the reorder also moved the pins that lead from a chain's last flop on to the next element. At
the top one of them was the input of a repeater that also drove functional loads, and sign-off's equiv and rtl checks
found 40 registers and 4 macro inputs changed and the gate-level bench failed (development run). The reorder now
keeps each run's last flop, and it stops if any pin but a scan input changed its net; that check stopped the first
version's bank stage on the four ``scan_out`` port buffers. Without the setup margin the top's setup came out of the
flow at +48 ps (development run).

Not run or open
---------------

Nothing is open at either level. The SRAM views are typical only, so every slack that crosses an SRAM, and the power
and drop, are estimates, and the drop is static. No ATPG was run. No chip-level tool has read the abstract or the
scan DEF files. The spare gates are not tested, since their outputs reach nothing. Shift-mode power is not reported.
