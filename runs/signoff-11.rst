signoff-11: release 1.8, stepping 0x04 with release 1.7's layout
=================================================================

This run makes release 1.8 from commit ``f4ad12e``. Its design files are release 1.7's: the RTL, constraints, limits,
flow, outlines, macro places, pins, spare clusters and grid did not change, and the ID reads 0x53484104. The one change
since 1.7 is in the interface, section Waiting lists and Grants: an eviction is in flight from the lookup that starts
it until its install has queued the filter's words, which is what 1.7's tracker does.

The run is one ``make -j2 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``f4ad12e`` with an empty ``build/``: both levels from RTL to GDS, the sign-off command on each, the hand-off views
with their checks, both ECO stages' tests on the top, then the project's own checks. ``signoff run --release`` then ran
at each level on the same build, the bank's beside the end of ``make signoff`` and the top's after it. The pending list
``tb/pending`` has no row.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 86.5 min and returned 0. The whole runs recorded their figures (``--record``) over the rows of
``filter_bank`` and ``home_agent`` in ``signoff.csv``; the file came out byte for byte as run ``signoff-10`` left it,
so every recorded figure (23 of the bank, 24 of the top) is release 1.7's. The release runs compared every figure with
it.

The same layout
---------------

The final DEF, GDS and netlist of each level have the hashes that run ``signoff-10`` recorded for release 1.7 (table
Hashes below), and the pictures drawn from the two DEFs are the same files. Release 1.8 therefore has 1.7's masks in
every layer, and each figure of the layout that ``signoff-10.rst`` gives stands for 1.8 as well. The lines of the own
checks that ``signoff-10.rst`` quotes came out the same, word for word:

.. code-block:: text

   pass keep-out home_agent: no pin or obstruction in (366.144, 0) to (396.144, 30) um on any layer
   pass Pad home_agent: no obstruction or pin on Pad
   pass signal pins home_agent: 486 pins, each with the layout's shapes on the layout's layer
   pass supply pin home_agent VDD: 26 shapes on M8, 39 shapes on M9, as the layout's terminal and VDD wires there
   pass supply pin home_agent VSS: 27 shapes on M8, 39 shapes on M9, as the layout's terminal and VSS wires there
   SCAN DEF PASS: filter_bank 4 chains of 1351, 1352, 1352, 1352 flops; home_agent 20 chains of 1582, 1582, 1582, 1582, 1582, 1582, 1582, 1582, 1582, 1583, 1582, 1582, 1582, 1582, 1582, 1582, 1582, 1582, 1583, 73 flops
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
   pass flat timing func slow: setup 89.7 ps, hold 27.9 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 352.0 ps, hold 11.1 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6465.4 ps, hold 31.6 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6686.7 ps, hold 11.5 ps, 0 drivers without parasitics
   largest offset of axi_clk after clk: 56 ps, limited by hold from clk to axi_clk at fast (u_counters.count[43]$_DFFE_PP_/QN to u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/D, slack 56.060 ps)
   largest offset of axi_clk before clk: 50 ps, limited by hold from axi_clk to clk at fast (u_registers.count_enable$_DFFE_PP_/QN to u_counters.count[4]$_DFFE_PP_/D, slack 50.268 ps)
   CLOCK OFFSET PASS: flat timing with axi_clk 56 ps after clk and 50 ps before it, and with the minimum of 30 ps each way
   pass threshold voltages: SLVT at most 35% of cells (15.2%, 4053 of 26658 cells)
   pass utilization: 53 to 55% of the routed bank's core (54.5%)
   check_targets: filter_bank meets its targets
   pass threshold voltages: SLVT at most 35% of cells (2.6%, 671 of 25764 cells)
   pass channels: at most 12 um between neighbouring banks (8.21, 8.21, 8.21 um)
   pass keep-out: the south-east 30 x 30 um holds no cell, row, pin or wire
   note clocks: clk at the registers of top (8432): mean 407.3, 396.4 to 416.5 ps
   note clocks: clk at the registers of filter_bank (21628): mean 417.2, 392.0 to 441.0 ps
   note clocks: axi_clk at the registers of top (73): mean 398.3, 397.6 to 398.7 ps
   pass clocks: axi_clk and the banks' clk within 30 ps of clk at the top's registers
   check_targets: home_agent meets its targets
   GATESIM CORE RESET PASS
   GATESIM REGISTERS PASS
   GATESIM REGISTERS FAIL: exit 0, last line: BENCH FAIL ID reads 53484102, expected 53484104
   the gate-level register check fails as it must on a netlist whose read data bits 1 and 2 are swapped
   mask list: M2, V1, V2, M3 (4 of 49 layers differ)

CI (``.ci/run``) on a clean clone of ``f4ad12e`` with an empty ``HOME`` and 8 threads gave "12 passed, 0 failed" in
640 s, beside the end of ``make signoff`` and the bank's release run.

Layout
------

.. image:: signoff-11/home_agent.png
   :alt: Routed top level, signoff-11
   :width: 480

.. image:: signoff-11/filter_bank.png
   :alt: Routed bank, signoff-11
   :width: 160

The pictures were drawn from each level's final DEF of this build by ``make picture-home_agent picture-filter_bank
PICTURE_STAGE=final``. ``signoff-11/excerpts.txt`` holds the items of the four sign-off reports, the flow's hold and
clock logs and the hashes, written by ``runs/excerpts.py``. It differs from ``signoff-10/excerpts.txt`` only in the
simulator's run time (``rtl_simulation_s``) on the four figure lines.

Not checked or open
-------------------

Release 1.7's open items stand unchanged, since the design is the same (``signoff-10.rst``, Not checked or open):

- The 9-cycle bound of a ready install under back-to-back lookups rests on the design; the bench does not time it.
- ``moved_waiter_random``'s 5,000-cycle bound holds at 64 requests in flight; at 160 to 250 in flight a saturated
  set's backlog reached 4,100 to 5,800 cycles.
- A set's queue ends when its entry serves a waiter of another set that stood ahead of the moved waiter (the plan's
  Known weaknesses).
- The trunk's second hop reaches a 185 ps slew at SS at its last stop.
- Sign-off's RTL check of the bank rests 3 of 16,909 compare points on random simulation, not on a proof.
- Power in shift mode is not reported, no ATPG was run, and the drop is static only.

No bench case was added for the corrected sentence. The bench's ``review2`` run already has misses to other lines of a
full set join the eviction whose first snoop waits for a credit (``review2_upgrade full list``); it does not check
which tracker entry serves a later miss of the set.

Hashes
------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``filter_bank/final.def``
     - ``7a2c2f4aeac6ab99b32cccb71ac7a6368a3b6291c1a8ec308b4da39c89597ab1``
   * - ``filter_bank/final.gds``
     - ``4f7edac8b04cbfe9f931675b4e1bf52b49f1f216d870d138a5854156ff99c679``
   * - ``filter_bank/final.v``
     - ``633a1670af30d18b42047ca3327f29afd4e27ed0efe4e9c6160c25fa1b629c74``
   * - ``home_agent/final.def``
     - ``cedcf56f9c2e1c55bf6137a9164e764dc39c025d29a6cf30920a0def40311f52``
   * - ``home_agent/final.gds``
     - ``a802518b3aa8c50fafd11bb6a256176b3990d5f2d7ab1a37c482a5647dcf8bd7``
   * - ``home_agent/final.v``
     - ``efa9848545a763ff69d0b5b4a4bdd6287908e45eef4150ca60abbe098b19c4ca``
