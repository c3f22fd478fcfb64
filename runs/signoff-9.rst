signoff-9: release 1.6, the 1.0 GHz grade's clock trees, hold repair and top grid
===================================================================================

This run makes release 1.6, a layout release on release 1.5's design: the same RTL, bench, constraints, limits,
outlines, macro places, pins and spare clusters, the function and ID of stepping 0x03 (0x53484103), and a full new
mask set. The top's ``clk`` tree now serves the top's registers alone and a trunk of its own feeds the banks, hold is
repaired on sign-off's own parasitics with the aims back at 10 ps, and the top's M6 straps are centred on the banks'
mid-height. The plan's section Clock trees, hold repair and the top's grid gives the design.

The run is one ``make -j2 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``d3d382b`` with an empty ``build/``: both levels from RTL to GDS, the sign-off command on each, the hand-off
views with their checks, both ECO stages' tests on the new top, then the project's own checks. ``signoff run
--release`` then ran at each level on the same build. The bench is the specification's copy, unchanged, which
sign-off's lock check holds, and the pending list ``tb/pending`` has no row.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 103 min and returned 0, while CI ran beside it for 12 minutes. The whole runs recorded their
figures (``--record``) over the rows of ``filter_bank`` and ``home_agent`` in ``signoff.csv``, and the release
runs, side by side at 5 threads each, compared every figure with the renewed file. The 21 rows of ``home_agent_eco`` stay as ``signoff-7`` wrote them.

Own checks of ``make signoff``:

.. code-block:: text

   pass keep-out home_agent: no pin or obstruction in (366.144, 0) to (396.144, 30) um on any layer
   pass Pad home_agent: no obstruction or pin on Pad
   pass signal pins home_agent: 486 pins, each with the layout's shapes on the layout's layer
   pass supply pin home_agent VDD: 26 shapes on M8, 39 shapes on M9, as the layout's terminal and VDD wires there
   SCAN DEF PASS: filter_bank 4 chains of 1324, 1324, 1324, 1325 flops; home_agent 20 chains of 1558, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 1559, 73 flops
   pass liberty corners filter_bank: 222 clock-to-output arcs, slow > typical > fast in each
   pass liberty corners home_agent: 450 clock-to-output arcs, slow > typical > fast in each
   spare map filter_bank: 140 spare cells, 0 in use, and 28 tie cells
   spare map home_agent: 150 spare cells, 0 in use, and 30 tie cells
   patch tests/cases/eco_spare_inverter.eco: 1 groups, 3 pins, 3 nets routed again
   metal_eco stops as it must on tests/cases/eco_missing_cell.eco
   metal_eco stops as it must on tests/cases/eco_not_spare.eco
   metal_eco stops as it must on tests/cases/eco_missing_net.eco
   metal_eco stops as it must on tests/cases/eco_in_use.eco
   patch tests/cases/eco_spare_pair.eco: 1 groups, 5 pins, 1 new nets, 4 nets routed again
   spare_eco stops as it must on tests/cases/eco_missing_cell.eco
   spare_eco stops as it must on tests/cases/eco_not_spare.eco
   spare_eco stops as it must on tests/cases/eco_missing_net.eco
   spare_eco stops as it must on tests/cases/eco_in_use.eco
   spare_eco stops as it must on tests/cases/eco_net_exists.eco
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET X PASS: 4 control outputs known after every reset
   RESET X PASS: 11 control outputs known after every reset
   pass flat timing func slow: setup 80.9 ps, hold 27.4 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 356.5 ps, hold 11.1 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6591.7 ps, hold 34.0 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6775.0 ps, hold 11.7 ps, 0 drivers without parasitics
   largest offset of axi_clk after clk: 59 ps, limited by hold from clk to axi_clk at fast (u_counters.count[70]$_DFFE_PP_/QN to u_axi_slave.s_axi_rdata[6]$_DFFE_PP_/D, slack 59.010 ps)
   largest offset of axi_clk before clk: 51 ps, limited by hold from axi_clk to clk at fast (u_registers.clear_toggle$_DFFE_PP_/QN to u_counters.clear_seen$_DFF_P_/D, slack 51.396 ps)
   CLOCK OFFSET PASS: flat timing with axi_clk 59 ps after clk and 51 ps before it, and with the minimum of 30 ps each way
   pass threshold voltages: SLVT at most 35% of cells (13.2%, 3341 of 25241 cells)
   pass utilization: 53 to 55% of the routed bank's core (53.5%)
   check_targets: filter_bank meets its targets
   pass threshold voltages: SLVT at most 35% of cells (7.2%, 1851 of 25592 cells)
   pass channels: at most 12 um between neighbouring banks (8.21, 8.21, 8.21 um)
   pass keep-out: the south-east 30 x 30 um holds no cell, row, pin or wire
   note clocks: clk at the registers of top (8432): mean 418.8, 410.2 to 428.0 ps
   note clocks: clk at the registers of filter_bank (21188): mean 430.3, 410.1 to 447.2 ps
   note clocks: axi_clk at the registers of top (73): mean 411.7, 411.2 to 412.1 ps
   pass clocks: axi_clk and the banks' clk within 30 ps of clk at the top's registers
   check_targets: home_agent meets its targets
   GATESIM CORE RESET PASS
   GATESIM REGISTERS PASS
   GATESIM REGISTERS FAIL: exit 0, last line: BENCH FAIL ID reads 53484105, expected 53484103
   the gate-level register check fails as it must on a netlist whose read data bits 1 and 2 are swapped
   mask list: M2, V1, V2, M3 (4 of 49 layers differ)

CI (``.ci/run``) on a clean clone of ``e68da36``, which adds the clock reports to the release's commit, with an empty
``HOME`` and 8 threads gave "12 passed, 0 failed" in 731 s while this build ran beside it (release 1.5: 1,148 to
1,232 s). On the run record's commit ``210f09c`` it gave the same in 707 s.

Layout
------

.. image:: signoff-9/home_agent.png
   :alt: Routed top level, signoff-9
   :width: 480

.. image:: signoff-9/filter_bank.png
   :alt: Routed bank, signoff-9
   :width: 160

.. image:: signoff-9/home_agent_clock.png
   :alt: The top's clk tree over its routed layout, signoff-9
   :width: 480

The pictures were drawn from each level's final DEF of this build by ``make picture-home_agent
picture-filter_bank PICTURE_STAGE=final``, and by ``scripts/clock_picture.tcl`` as ``make picture-clock`` runs it. The third shows the top's ``clk`` nets alone: the
trunk to the banks and the delay chains in green, the register tree in yellow. ``signoff-9/excerpts.txt`` holds the
sign-off items quoted below, the flow's hold and clock logs and the hashes, written by ``runs/excerpts.py``.
``signoff-9/tree_*.txt`` are ``scripts/clock_tree_paths.tcl`` on the routed tops and banks of releases 1.3, 1.5 and
1.6, each on sign-off's SS parasitics of its own run; 1.3's are those of its rebuild from ``85ecb3f`` made for
``signoff-8``.

Why 1.5's top tree was late
---------------------------

Flat timing put the top's registers 67 ps later in 1.5 than in 1.3 on the same floorplan (506.1 against 438.8 ps at
SS, late arrivals). At SS on sign-off's parasitics (mean of early and late, ``tree_top_*.txt``) they were clocked at
409.2 ps in 1.3 and 473.6 ps in 1.5:

.. code-block:: text

   1.3: levels to the registers: 10: 114, 11: 2454, 12: 5864 (mean 11.68)
   1.5: levels to the registers: 13: 3073, 14: 5191, 15: 168 (mean 13.66)
   1.3: PATH to u_bank3/clk ... levels 5, arrival 196.5 ps (cells 144.6, nets 51.9), wire 506.1 um
   1.5: PATH to u_bank3/clk ... levels 5, arrival 249.0 ps (cells 204.2, nets 44.8), wire 515.7 um

The path to ``u_bank3`` carries the same wire and the same five levels in both, but 1.5's tree builder drove it with a
BUFx4 at the pin, a BUFx8 and a BUFx12 where 1.3 had BUFx12f, BUFx12f and BUFx16f, so its cells cost 60 ps more. The
builder balances the top's registers against each bank pin plus the bank's ``max_clock_tree_path`` (265 ps in 1.5, an
SRAM pin 38 ps behind the bank's registers), so the top's registers followed the later pins, through branches with two
more levels, most of them stacked buffers that drive one clock cell under 5 um away (1.76 on a register's path on
average, against 0.32 in 1.3). Buffers ahead of each bank pin then delayed the banks by the 38 ps. The clock_tree
stage of 1.5, run again from its placed database:

.. list-table::
   :header-rows: 1

   * - Tree builder (placement estimates)
     - Latency in the builder's report
     - Levels
     - Mean ``clk`` arrival at the top's registers
   * - As in 1.5 (1.000 ns)
     - 223.7 to 500.9 ps
     - 15
     - 471.8 ps
   * - With 1.3's period (1.111 ns)
     - 182.0 to 462.2 ps
     - 11
     - 440.6 ps
   * - With ``-no_timing``
     - 159.6 to 441.5 ps
     - 12
     - 416.7 ps

So the builder's timing-driven mode at the shorter period made the slower trunk and the stacked branches. The bank's
insertion rose from 215.2 to 227.2 ps by an extra level at its root (a BUFx12f 41 um inside the pin, then an INVx2,
``tree_bank_*.txt``), of which the levels below gave back 19 ps.

Why the flow's hold and sign-off's differed
-------------------------------------------

Every hold end of 1.5's routed levels was timed at FF in the flow's own session, one factor changed at a time, and
compared with sign-off's FF run end by end. Two factors explain the difference; derates, the libraries, one corner
against two, and the modes moved no end by more than 0.1 ps.

- The reference register of the port budgets. The constraints pick the register nearest the mean clock arrival as
  they are read, and each stage read them before it had parasitics. The eco stage of the bank timed its inputs from
  ``u_write_queue.u_tag_section.g_entry[0].stored_data[13]``, 2.1 ps late of the mean at FF (146.7 against
  144.6 ps), where sign-off took one at the mean. On the bank's worst end at sign-off, ``lookup_index[0]`` to
  ``u_lookup_queue.edge_lookup[5]``, the flow read 16.47 ps, 14.78 ps with the constraints read again on its
  parasitics, 13.56 ps with sign-off's SPEF as well, and sign-off 13.80 ps.
- The router's extraction. It gives sign-off's resistance within 2% but up to 16% less capacitance on the top's long
  clock wires, which put the banks' clock pins 10 ps early: the top's ``scan_in[1]`` to ``u_bank0/scan_in[1]`` read
  18.55 ps in the flow and 13.07 ps at sign-off. On the average scan link the difference was 0.5 ps. With sign-off's
  SPEF read into the flow's session, links and register ends agreed within 0.1 ps.

Most of 1.5's extra hold buffers went to links that the flow read within 0.5 ps of sign-off: they paid for the aims of
16 and 15 ps, not for a difference. The plan gives the hold slack before repair in bins for both releases.

What changed
------------

- The top's tree (``flow/home_agent/clock.tcl``, ``flow/lib/clock.tcl``). The banks' pins leave the tree, which the
  builder makes for the top's registers alone. A trunk of BUFx12f runs from the ``clk`` pin along the band's south rows
  with stops above ``u_bank1`` and ``u_bank3``, and ``u_bank0`` and ``u_bank2`` hang on the wires that pass them. The
  top's register tree hangs on the stop above ``u_bank1`` behind two delay buffers, the latest stop that its registers
  could wait for, and the nearer banks take 5, 2 and 1 delay buffers to meet them. The ``axi_clk`` chain is sized
  again in the eco stage on sign-off's extraction (5.4 to 2.0 ps). The clock tree stage's log:

  .. code-block:: text

     clock: the bank's registers sit 210.7 ps behind its clock pin at the slow corner
     clock: the clk registers on clock_clk_trunk_0, delayed by 2 BUFx4_ASAP7_75t_L, 5.3 ps before the latest block's registers at the slow corner (59.9 ps without buffers)
     clock: u_bank0/clk delayed by 5 BUFx4_ASAP7_75t_L, its registers -0.6 ps before this level's at the slow corner (137.7 ps without)
     clock: u_bank1/clk delayed by 2 BUFx4_ASAP7_75t_L, its registers 2.8 ps before this level's at the slow corner (77.1 ps without)
     clock: u_bank2/clk delayed by 1 BUFx4_ASAP7_75t_L, its registers 1.3 ps before this level's at the slow corner (44.0 ps without)
     clock: u_bank3/clk delayed by 0 BUFx4_ASAP7_75t_L, its registers -0.5 ps before this level's at the slow corner (-0.5 ps without)
     clock: axi_clk delayed by 13 BUFx4_ASAP7_75t_L, 0.0 ps short of clk at the slow corner (310.3 ps without)
     clock: clock_axi_clk_delay_12 is BUFx4_ASAP7_75t_L, axi_clk 2.0 ps short of clk at the slow corner (5.4 ps as it came)

- The bank's tree (``flow/filter_bank/clock.tcl``): leaves aim at a 45 ps slew, and the bank's insertion falls to
  210.7 ps.
- Hold repair: the constraints are read again on each stage's parasitics, the eco stage reads OpenROAD's extraction of
  its DEF, which equals sign-off's byte for byte, the aims are 10 ps (eco stage: 11 ps in the bank, 11.5 ps at the top),
  and repair may use the delay cells HB2xp67 to HB4xp67. The eco stage locks every cell while it repairs, since new
  hold cells had nudged neighbours a site aside in a development run and the stage stopped on it.
- The top's grid: each pair of M6 straps is centred on the banks' mid-height.

The top's eco aim is 1.5 ps past 10 because flat timing of a development build read a bank's scan output into the
top's chain segment at 9.5 ps at FF (``u_bank1/result_index[4]`` to ``g_bank[1].u_replay_slot.entry[4]``), 1 ps under
the top's own timing on the bank's views.

Against signoff-8
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-8``
     - Bank
     - Top, ``signoff-8``
     - Top
   * - Mean ``clk`` arrival at SS, flat timing, top's / banks' registers (ps)
     -
     -
     - 506.1 / 517.7
     - 418.8 / 430.3
   * - Mean ``axi_clk`` arrival at SS, flat timing (ps)
     -
     -
     - 506.7
     - 411.7
   * - Insertion at SS / TT / FF, sign-off's mean clock arrival, with the pin's driver (ps)
     - 243.7 / 180.7 / 144.6
     - 227.5 / 169.0 / 136.0
     - 473.6 / 350.4 / 280.4
     - 389.8 / 294.3 / 240.4
   * - Insertion in the views, ``clk`` pin to registers at SS (ps)
     - 227.2
     - 210.7
     -
     -
   * - Top's Liberty, ``clk`` min to max clock tree path at 20 ps, SS / TT / FF (ps)
     -
     -
     - 448.7-529.9 / 333.1-387.9 / 266.2-311.7
     - 361.1-456.3 / 270.8-346.3 / 219.1-293.8
   * - Clock buffers and inverters (clock gates apart), ``tree_*.txt``
     - 414 (80)
     - 406 (80)
     - 889 (413)
     - 792 (413)
   * - Worst clock slew at a register, SS, ``tree_*.txt`` / TT, sign-off (ps)
     - 44.2 / 33.2
     - 46.6 / 33.1
     - 43.4 / 36.1
     - 44.2 / 31.7
   * - Skew over the registers at SS, ``tree_*.txt`` / sign-off's clock skew (ps)
     - 27.6 / 27.7
     - 23.6 / 23.6
     - 19.7 / 19.7
     - 15.4 / 17.1
   * - Clock power at TT (mW)
     - 1.128
     - 1.105
     - 2.530 (tile)
     - 2.113 (tile)
   * - Setup slack SS / TT / FF (ps)
     - +47.3 / +146.0 / +195.2
     - +80.9 / +163.1 / +196.9
     - +104.0 / +309.4 / +358.4
     - +101.0 / +313.9 / +358.6
   * - Hold slack SS / TT / FF (ps)
     - +26.4 / +22.8 / +13.8
     - +29.4 / +18.5 / +11.1
     - +27.2 / +22.7 / +13.1
     - +27.4 / +18.9 / +11.5
   * - Flat, functional setup SS / hold FF, shift-mode hold FF (ps)
     -
     -
     - +83.8 / +14.2 / +14.8
     - +80.9 / +11.1 / +11.7
   * - Clock offset, ``axi_clk`` after / before ``clk``
     -
     -
     - 54 / 52 ps
     - 59 / 51 ps
   * - Hold cells, tree / global route / final
     - 1,191 / 1,242 / 1,261
     - 410 / 415 / 429
     - 2,170 / 2,246 / 2,295
     - 599 / 623 / 789
   * - Final hold cells by kind: scan inputs alone / functional ends / between the clocks
     - 526 / 735 / 0
     - 48 / 381 / 0
     - 1,320 / 927 / 48
     - 377 / 397 / 15
   * - Static drop, VDD / VSS
     - 0.285% / 0.266%
     - 0.285% / 0.266%
     - 2.427% / 1.834%
     - 1.537% / 1.704%
   * - Power at TT: clock / sequential / combinational / macro / total (mW)
     - 1.13 / 1.70 / 1.31 / 42.19 / 46.32
     - 1.10 / 1.70 / 1.27 / 42.17 / 46.25
     - 2.53 / 2.47 / 1.33 / 194.94 / 201.27
     - 2.11 / 2.48 / 1.28 / 194.64 / 200.51
   * - The top's own power (tile less four banks, mW)
     -
     -
     - 15.97
     - 15.51
   * - Placed cells, cell area (um2)
     - 25,949, 4,103.0
     - 25,241, 4,054.2
     - 27,251, 5,193.9
     - 25,592, 5,038.5
   * - Utilization, the project's figure
     - 53.8%
     - 53.5%
     - 79.4%
     - 79.2%
   * - SLVT share of cells
     - 12.3%
     - 13.2%
     - 4.0%
     - 7.2%
   * - Wire length (um)
     - 245,252
     - 244,502
     - 289,289
     - 285,037

The 1.5 hold-cell kinds at the top come from the new count on 1.5's final database (``report_hold_buffers``, which
separates the paths between the clocks); 1.5's own report had 1,320 on scan inputs and 975 functional. The flat
arrivals are the late arrivals of ``make check-targets``; the other arrivals are sign-off's mean of early and late.

Hold cells: the tree stage's repair at 10 ps put in 599 at the top and 410 in the bank; one delay cell now serves where
two to four buffers did. The eco stage, at 11.5 ps on sign-off's extraction, added 166 cells at the top, most on scan
links between 10 and 11.5 ps. Against 1.3's 1,117 (top) and 918 (bank), 1.6 has 774 at the top besides the 15 between
the clocks, and 429 in the bank.

Worst paths (sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Slack
     - From, to
   * - Setup, SS
     - bank
     - +80.9 ps
     - ``u_tag_ram0`` to ``s4_way_tag[2]``
   * - Hold, FF
     - bank
     - +11.1 ps
     - ``u_write_queue.u_sharer_section.g_entry[7].stored_data[30]`` to ``g_entry[4].stored_data[57]`` (scan link)
   * - Setup, SS
     - top
     - +101.0 ps
     - ``u_bank3`` to ``u_completion_egress.mesh_cmp_flit[32]``
   * - Hold, FF
     - top
     - +11.5 ps
     - ``u_link_array.g_entry[73].word[4]`` to ``g_entry[75].word[4]`` (scan link)

The top's setup at SS is 3.0 ps under 1.5's, within the 10 ps allowed. Its worst path now starts in ``u_bank3``, whose
trunk shares only the root and the first stop with the top's registers, so the path gets less credit for a common
clock path than in 1.5.

ECO stages and masks
--------------------

The release's commit holds ECO test cases written by ``make eco-cases`` from a development build of the top whose
netlist differed from the release's only in the eco stage's hold cells: the spare inverter of cluster 6 takes the place
of inverter ``_32234_``. ``make test-metal-eco`` and ``make test-spare-eco`` applied the test patches to this run's
routed top and stopped on each bad patch. Written again from this run's top (``final.v`` sha256 6da1e6bd45df) the
cases name the same cells, and only their first lines changed (commit ``7cf0175``). ``make mask-list`` gives the masks
that a metal-only ECO on 1.6 touches: M2, V1, V2 and M3 (4 of 49 layers). Release 1.6 itself is a full new mask set.

Not checked or open
-------------------

- The targets check holds the banks' and ``axi_clk``'s arrival to 30 ps of ``clk``'s; the 10 ps wanted between
  ``axi_clk`` and ``clk`` is read from its note (7.1 ps at SS). The 10 ps hold at FF is read from the reports.
- The trunk's second hop carries 325 um of wire, its slew reaches 178 ps at SS at the last stop, and a double-width
  rule on the trunk was dropped because the router tapered every segment to the default width.
- The top's SRAM clock buffers were resized by repair to BUFx3 (83 ps slew at the SRAM pin at SS, 120.8 ps in 1.5);
  no limit covers an SRAM's clock pin.
- The drop gain rests on how sign-off ties a bank's current to its pins; the static drop is the only drop analysed.
- Sign-off's RTL check of the bank rests one compare point (``snoop_exempt``) on random simulation, as in 1.5.
- Power in shift mode is not reported, and no ATPG was run.

Hashes
------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``filter_bank/final.def``
     - ``7d2fb74984e78e0809e8f9c43d0cfb6db716e1404852f7a82d52a72448804b3f``
   * - ``filter_bank/final.gds``
     - ``f9569c054326f1a689ff100d7e788f8103910543201e3930245607c8fa0bb464``
   * - ``filter_bank/final.v``
     - ``a0a21c28d9f96f6b5f35a180769a94b485312e1bf0b21ed7ef23744d3e8242ad``
   * - ``home_agent/final.def``
     - ``8584404a0ceb9892c3e7809093364d8da996e1026df2876b044162ef610f2ea5``
   * - ``home_agent/final.gds``
     - ``f062ff8a62213eef676be2a97c9eff3c4bf809de9f3906ed96b1523681b55aa7``
   * - ``home_agent/final.v``
     - ``6da1e6bd45df8bad99f8fc158ee53ae4b12cdcdc432f464bbb93c4541d0fb16a``
