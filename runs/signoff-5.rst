signoff-5: release 1.2, the ID revision by a metal-only ECO on release 1.1
==========================================================================

This run makes the second stepping. The ID register reads 0x53484102 in place of 0x53484101, and the change is made
with two spare gates on release 1.1's top, in its metal and via layers alone. It is one ``make signoff THREADS=8
FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``7ca55bf`` with an empty ``build/``. The make
file exported release 1.1 (commit ``11f7a22``) and built both its levels to GDS with 1.1's own make file, built the
bank again from this commit's files, resynthesized the top's new RTL, applied the patch to 1.1's final top, merged
the GDS, ran the sign-off command on each level, built the hand-off views with their checks, then ran the project's
own checks. ``signoff run --release`` then ran at each level on the same build.

.. code-block:: text

   SIGNOFF PASS filter_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 30 passed; not applicable: antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 31 passed; not applicable: antenna, rebuilt, faults

The whole runs recorded their figures (``--record``), so their record check had nothing to compare; the release runs
compared every figure with the renewed ``signoff.csv`` and passed. Against release 1.1 both levels gain the frozen
check.

Own checks of ``make signoff``:

.. code-block:: text

   pass keep-out home_agent: no pin or obstruction in (366.144, 0) to (396.144, 30) um on any layer
   pass Pad home_agent: no obstruction or pin on Pad
   pass signal pins home_agent: 486 pins, each with the layout's shapes on the layout's layer
   pass supply pin home_agent VDD: 26 shapes on M8, 39 shapes on M9, as the layout's terminal and VDD wires there
   SCAN DEF PASS: filter_bank 4 chains of 1324, 1324, 1324, 1325 flops; home_agent 20 chains of 1558, 1559, ...,
       1559, 73 flops
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET X PASS: 4 control outputs known after every reset
   RESET X PASS: 11 control outputs known after every reset
   pass flat timing func slow: setup 89.8 ps, hold 23.4 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 431.1 ps, hold 9.6 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6445.9 ps, hold 30.0 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6668.5 ps, hold 9.8 ps, 0 drivers without parasitics
   CLOCK OFFSET PASS: flat timing with axi_clk 39 ps after clk and 37 ps before it
   check_targets: filter_bank meets its targets
   note clocks: clk at the registers of top (8432): mean 450.9, 442.6 to 457.1 ps
   note clocks: clk at the registers of filter_bank (21188): mean 460.2, 439.3 to 482.8 ps
   note clocks: axi_clk at the registers of top (73): mean 454.1, 453.5 to 454.9 ps
   check_targets: home_agent meets its targets
   GATESIM CORE RESET PASS
   check-base fails as it must on a list whose first hash is changed
   the ECO stage stops as it must on tests/cases/eco_missing_cell.eco
   the ECO stage stops as it must on tests/cases/eco_not_spare.eco
   the ECO stage stops as it must on tests/cases/eco_missing_net.eco
   the ECO stage stops as it must on tests/cases/eco_in_use.eco
   GATESIM REGISTERS PASS
   the gate-level register check fails as it must on the base release's netlist, which reads the old ID
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)
   pass identical, top_wire_longer, block_wire_moved; pass truncated, unnamed_layer, missing_top, missing_map: fails

The base
--------

``check-base`` compares the base's final DEF, GDS and netlist of both levels with the hashes of run ``signoff-4``
(``runs/release-1.1.sha256``), and all six are equal:

.. code-block:: text

   cd build/base/src/build/flow && sha256sum --check runs/release-1.1.sha256
   filter_bank/final.def: OK
   filter_bank/final.gds: OK
   filter_bank/final.v: OK
   home_agent/final.def: OK
   home_agent/final.gds: OK
   home_agent/final.v: OK

The bank built from this commit's files is the base's bank byte for byte, and so is each of its hand-off views
against release 1.1's, the SPEF files apart from the date in their header.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``filter_bank/final.def``, base and this build
     - ``c421d2508856ec1dd9a434b8e0fe7be724f61109b143efd9ceec898b90ca12df``
   * - ``filter_bank/final.gds``, base and this build
     - ``e6cd213269ac6f7812529554a08ea38a877b3b414fc480ab804a8e53ea896c51``
   * - ``filter_bank/final.v``, base and this build
     - ``800c06502d02a3bfbecb3edb5399a880395d359f8cd5ad6dcc79796951848405``
   * - ``home_agent/final.def``, base (before the ECO)
     - ``9b91b88c0cc9e1e5c3ca711a5c139471cd6d3244d297e853669795c24c49d92b``
   * - ``home_agent/final.gds``, base
     - ``b80d0f6ad530c325096eedefa2b04f20c04747b46f540ae656e36fbe93e2e905``
   * - ``home_agent/final.v``, base
     - ``9225822f7bcfe359b34d8afe0ccf8a74efac124078fdad4da2ae99de54852298``
   * - ``home_agent/final.def``, after the ECO
     - ``d158329a1cb9e78c00c4cac32fa1d1d09b5f339f8682adc61f0c3b016bc127e0``
   * - ``home_agent/final.gds``, after the ECO
     - ``470a3fbab1efcefa069188f016dc2847a99167a112f0f705dfc8c56f779e1b76``
   * - ``home_agent/final.v``, after the ECO
     - ``f2f62ecba95d09ed86496e46e4c258db72dcd5ee4d85dd90f13f5211050603ba``

A development build of the same ECO on another copy of the base gave the same three files after the ECO.

Layout
------

.. image:: signoff-5/home_agent.png
   :alt: Routed top level after the ECO, signoff-5
   :width: 480

The ECO around spare cluster 7, with the patch's nets highlighted (``make picture-eco``, 0 to 100 um by 240 to
262 um, drawn at 0.04 um a pixel and halved). The XOR2 and NAND2 stand at the cluster near x = 74 um, the read data
registers at the left edge, and the AND5 and AND4 in the read data logic on the right:

.. image:: signoff-5/home_agent_eco.png
   :alt: The top's ECO nets over the read data logic, signoff-5
   :width: 640

The patch
---------

In the base's netlist, read data bit 0 of the AXI4-Lite slave is the inverse of an AND5 (``_24690_``) whose last
input ``_12388_`` is high for every read address except 0x000, and bit 1 is the inverse of an AND4 (``_24698_``).
Each inverse goes through an inverter (``_24691_``, ``_24699_``) into the AO32 that loads ``s_axi_rdata`` when a read
is pending. The new ID clears bit 0 and sets bit 1 at offset 0x000:

- bit 0 becomes NOT ``_12442_`` AND ``_12388_``. Since the AND5 is low wherever ``_12388_`` is low, XOR(``_12442_``,
  ``_12388_``) gives exactly that, so one spare XOR2 replaces the inverter.
- bit 1 becomes NOT ``_12450_`` OR NOT ``_12388_``, which is NAND(``_12450_``, ``_12388_``), so one spare NAND2
  replaces the inverter.

Two gates is the least that the change allows, since two registers' next states change and no existing cell can
take the new function without a change to its own inputs. Both come from cluster 7 at (74.1, 247.6) um, the cluster
nearest to the cells whose nets the patch reads and drives (33 um on average; cluster 11, by the read data
registers, is 41 um away). No spare flop is needed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Net in 1.1
     - Net in 1.2
   * - ``spare_7_xor2``
     - A, B, Y
     - ``spare_7_tie_low``, ``spare_7_tie_low``, open
     - ``_12442_``, ``_12388_``, ``_12443_``
   * - ``_24691_`` (INVx1)
     - Y
     - ``_12443_``
     - open
   * - ``spare_7_nand2``
     - A, B, Y
     - ``spare_7_tie_low``, ``spare_7_tie_low``, open
     - ``_12450_``, ``_12388_``, ``_12451_``
   * - ``_24699_`` (INVx1)
     - Y
     - ``_12451_``
     - open

The two inverters stay in place with their inputs connected and their outputs open, like the spare gates before
them. The stage's record of the patch as applied is ``signoff-5/metal_eco_patch.txt``. Sign-off's equiv proved the
ECO'd netlist against the new RTL resynthesized (``files.synth``), and rtl against the new RTL:

.. code-block:: text

   equiv  ports      the same port bits as the synthesised netlist
   equiv  outputs    205 of 205 outputs proved equal to the synthesised netlist
   equiv  registers  8495 of 8495 registers' next states proved equal to the synthesised netlist
   equiv  clocks     8475 of 8475 registers' clocks and edges proved equal to the synthesised netlist
   equiv  resets     8475 of 8475 registers' resets and sets proved equal to the synthesised netlist
   equiv  macros     450 of 450 macro inputs proved equal to the synthesised netlist
   rtl    outputs    205 of 205 outputs proved equal to the RTL
   rtl    registers  8495 of 8495 registers' next states proved equal to the RTL

Routing
-------

The stage removed the wires of the six nets whose pins changed (the two nets that the spares drive, the three that
they read, and ``spare_7_tie_low``) and routed them again, with their global routes on M2 to M4. No other net moved,
and the router ended with no violation and no open. The new wires lie on M1 to M4. Two development runs on the same
base set the layers: with M2 to M3 alone the router moved five neighbouring nets to make room, some of them on M4
and M5, and with the wires of the three nets that only gain a load kept, it tapped their M6 trunks and added shapes on
M5 and M6. The six nets of 1.1 reached up to M6, so removing their old wires changes M5, M6, V4 and V5 in any case.

Frozen
------

.. code-block:: text

   home_agent frozen: PASS, 16 of 16 items
     ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
     layer/V0, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes each
     cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
   filter_bank frozen: PASS, 3 of 3 items
     ports, netlist, clock_tree: 0 changes each
     cells_added=0 cells_removed=0 cells_resized=0

The bank's start is 1.1's final netlist, since sign-off takes no start equal to the final layout and the bank's final
DEF is 1.1's byte for byte. Its placement and layers are held by the hashes above.

Masks
-----

``make mask-list`` XORs each layer of 1.1's top GDS with 1.2's. The cells below the top are alike in both files, so
it compares each layer where the top differs:

.. code-block:: text

   layer   name   old shapes  new shapes  xor area um2  differs
   20/0    M2     2115854     2115875     1.10567       yes
   21/0    V1     7581919     7581919     0.013608      yes
   25/0    V2     798313      798324      0.011988      yes
   30/0    M3     1620811     1620863     0.819756      yes
   35/0    V3     353808      353830      0.018144      yes
   40/0    M4     739365      739385      7.02905       yes
   45/0    V4     242281      242273      0.004608      yes
   50/0    M5     293082      293059      0.045432      yes
   55/0    V5     24527       24523       0.003072      yes
   60/0    M6     35682       35676       1.34541       yes
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)

The whole table, every front-end layer and V0, M1, V6 to V8, M7 to M9 and the pin and label layers unchanged, is in
``signoff-5/mask_list.rst``, as the script wrote it in this run.

M1 is not on the list, although the frozen check names it: the new V1 vias sit on the cells' M1 pins, whose shapes
are unchanged. The stepping needs ten masks: M2 to M6 and V1 to V5.

Correction: the frozen check does not name M1, since its ``layers`` (V0, V6 to Pad) do not hold it.

Timing
------

The worst slacks of both levels are those of run ``signoff-4`` at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-4``
     - Bank
     - Top, ``signoff-4``
     - Top
   * - Setup slack SS, TT, FF (ps)
     - +98.7, +221.4, +271.3
     - +98.7, +221.4, +271.3
     - +82.8, +354.3, +456.1
     - +82.8, +354.3, +456.1
   * - Hold slack SS, TT, FF (ps)
     - +26.2, +15.8, +9.7
     - +26.2, +15.8, +9.7
     - +23.4, +13.7, +9.6
     - +23.4, +13.7, +9.6
   * - Static drop, VDD and VSS
     - 0.484%, 0.492%
     - 0.484%, 0.492%
     - 2.229%, 1.719%
     - 2.229%, 1.719%
   * - Power at the workload (TT)
     - 43.35 mW
     - 43.35 mW
     - 188.4188 mW with the four banks
     - 188.4189 mW with the four banks
   * - Cells at synthesis
     - 21,859
     - 21,859
     - 21,056
     - 21,075 (the new RTL)
   * - Cells placed (taps and fill aside)
     - 26,745
     - 26,745
     - 32,757
     - 32,757
   * - Wire length (um)
     - 231,788
     - 231,788
     - 280,139
     - 280,236
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The top's synthesis count grew by 19 cells because the new RTL is synthesized again for ``equiv``; the layout keeps
1.1's cells. The routed wires grew by 97 um.

Worst paths through the ECO's nets, from the stage's own extraction (``metal_eco_paths.txt``), against the same
report on the base. Every one starts in the ``clk`` domain or at a read address flop and ends at a read data flop on
``axi_clk``:

.. list-table::
   :header-rows: 1

   * - Nets
     - Check
     - 1.1 (ps)
     - 1.2 (ps)
   * - ``_12442_``, ``_12443_`` (bit 0)
     - setup SS, ``u_bank_steer.ready`` to ``s_axi_rdata[0]``
     - +603.4
     - +591.1
   * - 
     - setup FF
     - +827.1
     - +817.0
   * - 
     - hold SS, ``u_counters.count[224]`` to ``s_axi_rdata[0]``
     - +179.1
     - +186.6
   * - 
     - hold FF, ``u_counters.count[0]`` to ``s_axi_rdata[0]``
     - +88.5
     - +97.2
   * - ``_12450_``, ``_12451_`` (bit 1)
     - setup SS, ``u_link_array.used[3]`` to ``s_axi_rdata[1]``
     - +594.5
     - +588.7
   * - 
     - setup FF
     - +818.6
     - +813.4
   * - 
     - hold SS, ``u_counters.count[193]`` to ``s_axi_rdata[1]``
     - +162.0
     - +153.7
   * - 
     - hold FF
     - +83.6
     - +78.4
   * - ``_12388_`` (the select)
     - setup SS, ``read_address[9]`` to ``s_axi_rdata[0]``
     - +1,653.8 (from ``read_address[1]``)
     - +1,619.6
   * - 
     - hold FF, ``read_address[2]`` to ``s_axi_rdata[1]``
     - +158.3 (to ``s_axi_rdata[24]``)
     - +145.2

The ECO costs these paths at most 34 ps of setup and 13 ps of hold, against margins of hundreds of picoseconds.

The register test
-----------------

``make check-gatesim-registers`` runs the bench's ``test=registers`` on the top's and the bank's final netlists with
the kit's cell models, from a random start, and ``make test-check-gatesim-registers`` runs it on the base's netlists:

.. code-block:: text

   BENCH test=registers seed=0 period_ns=1.111
   BENCH PASS
   GATESIM REGISTERS PASS

   on release 1.1's netlists:
   BENCH FAIL ID reads 53484101, expected 53484102
   GATESIM REGISTERS FAIL: exit 0, last line: BENCH FAIL ID reads 53484101, expected 53484102
   the gate-level register check fails as it must on the base release's netlist, which reads the old ID

Hand-off views
--------------

``make views`` built the views of both levels again. The bank's are 1.1's files. The top's abstract, scan DEF and
constraints equal 1.1's, and its netlists, SPEF and Liberty views were written from the new layout. The Liberty arcs
moved by at most 1.03 ps, apart from the ``axi_clk`` minimum period that the read data paths set, which grew from
721.4 to 724.0 ps at SS and from 513.2 to 525.3 ps at TT. ``spare_cells.tsv`` marks the two spares as in use, and
``spare_clusters.tsv`` gives cluster 7 eight cells left.

Open: the top's hold buffers
----------------------------

Release 1.1's top holds 8,192 hold buffers, against 5,618 in release 1.0 and 5,688 in 1.1's attempt with moved pins.
We traced the cause on the base's databases by replaying the clock tree stage of each release from its placed
database with its own scripts, which gave each release's tree exactly, and by timing every chain link (a flop's
output into the next flop's scan input) at FF. The replays stopped after global routing.

The figure is not a limit. It is the sum of three repairs: 5,304 buffers at the clock tree stage, 2,862 after global
routing and 26 in the ECO stage, and it equals 2^13 by chance. The tree stage's repair did stop at its limit
(RSZ-0508 after 5,293 buffers, the default of 20% of 26,522 instances, with 11 buffers from setup repair), leaving
1,027 scan links between 7 and 10 ps, none below 0. The route stage then made up the rest, so the limit moved about
1,000 buffers from one stage to the other: a replay without it ended global routing with 8,214 buffers, and one with
it with 8,138.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - 1.0
     - 1.1, pins moved
     - 1.1
   * - clock tree stage
     - 4,957
     - 4,799
     - 5,304 (limit)
   * - global route stage
     - 623
     - 866
     - 2,862
   * - ECO stage
     - 38
     - 23
     - 26
   * - in the final layout
     - 5,618
     - 5,688
     - 8,192
   * - of which drive a scan input
     - 4,809
     - 4,763
     - 6,997

Two things add the buffers:

- More chain links cross the clock tree's leaves, with more skew. The chains are stitched by location before the tree
  is built. 1.1's tree has 970 leaf buffers and 15 levels (1.0: 676 and 12), and 51.7% of chain links join flops
  under different leaves of the main tree (1.0: 43.6%). Across those leaves the capture clock at FF is later than the
  launch clock by a median of 12.8 ps and at most 34.2 ps (1.0: 10.0 and 24.2 ps), and 1,020 links see more than
  20 ps (1.0: 194). Before repair 1,407 scan links miss hold with no margin (1.0: 445), and every one crosses leaves
  of the main tree. A link with the flops on one leaf net sees 0.1 ps.
- The route stage's hold repair pads ends that already meet its aim. ``flow/stages/global_route.tcl`` repairs hold
  without ``-hold_missed_only``, which the ECO stage does use, so it added 2,862 buffers and resized 1,971 cells.

The 10 ps aim is the smaller cost in 1.1: with no margin the tree stage would need 4,863 buffers, with 10 ps 6,285
(no limit), where 1.0 needed 2,037 and 4,949. The two 1.1 attempts differ only in their pins, so the different
placement gave the different tree. How the placement changed the tree builder's leaves was not traced.

The figures point to two fixes, both in the base layers and so for a later release:

- Stitch the chains after the clock tree, by leaf. Visiting each main leaf once per chain cuts the links that cross
  leaves from 4,384 to at most 439 (counted on 1.1's tree, not built), and ordering the rest latest leaf first turns
  skew into hold slack. Shift at 100 MHz has room for it.
- Repair hold after global routing with ``-hold_missed_only``. A replay through global routing took 1.1 from about
  8,150 to about 6,300 buffers, with hold still at +10.0 ps, and 1.0 from 5,579 to 5,073. Detailed routing and the
  ECO stage were not run on it.

Lock-up latches would need one a crossing, 4,384 now, and the kit's latches are on the flow's do-not-use list.
Raising the buffer limit changes nothing in the total, though setting it explicitly would keep the stop from going
unnoticed. The margin covers the hold that blocks lose in flat timing, so it stays.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``7ca55bf`` with an empty ``HOME`` and 8 threads gave "11 passed, 0 failed" in
1,056 s, beside this run on the same machine: 538 s for sign-off's bench, coverage and mutants at both levels,
238 s for the early sign-off, 179 s for the equivalence check's own test, and 101 s for the rest. The new
``test-mask-list`` takes 3 s. CI builds no base release: the base, ECO and register checks run in ``make signoff``.

Not run or open
---------------

Nothing is open at either level. The SRAM views are typical only, so every slack that crosses an SRAM, and the power
and drop, are estimates, and the drop is static. No ATPG was run. No chip-level tool has read the abstract or the scan
DEF files. The spare gates that remain are not tested, since their outputs reach nothing. The cause of the top's hold
buffers is traced above, and its fix changes the base layers, so it waits for a later release.
