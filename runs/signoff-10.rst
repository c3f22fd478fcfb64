signoff-10: release 1.7, stepping 0x04 and the victim tracker's three faults
============================================================================

This run makes release 1.7, stepping 0x04 (0x53484104), a full new mask set of both levels. It mends three faults of
the bank's victim tracker that traffic at release 1.6's ports showed, and keeps release 1.6's constraints, limits,
outlines, macro places, pins, spare clusters, grid and flow. The interface's sections Waiting lists and Grants and
Steppings state the rules as built, and the design review's fifth table (DR-28 to DR-31) gives the findings.

The run is one ``make -j2 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``d9687ed`` with an empty ``build/``: both levels from RTL to GDS, the sign-off command on each, the hand-off views
with their checks, both ECO stages' tests on the new top, then the project's own checks. ``signoff run --release``
then ran at each level on the same build, the bank's beside the top's whole run and the top's beside the own checks.
The bench is the project's own (the specification no longer locks it), and the pending list ``tb/pending`` has no row.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 78 min and returned 0; the bank's release run went beside the top's whole run, and CI and the top's release run beside the own checks. The whole runs recorded their figures (``--record``) over the rows of ``filter_bank`` and ``home_agent`` in
``signoff.csv``, and the release runs compared every figure with the renewed file.

Own checks of ``make signoff``:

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

CI (``.ci/run``) on a clean clone of ``d9687ed`` with an empty ``HOME`` and 8 threads gave "12 passed, 0 failed" in
598 s, beside this build's own checks and the top's release run (release 1.6: 707 s).

Layout
------

.. image:: signoff-10/home_agent.png
   :alt: Routed top level, signoff-10
   :width: 480

.. image:: signoff-10/filter_bank.png
   :alt: Routed bank, signoff-10
   :width: 160

The pictures were drawn from each level's final DEF of this build by ``make picture-home_agent
picture-filter_bank PICTURE_STAGE=final``. ``signoff-10/excerpts.txt`` holds the sign-off items quoted below, the
flow's hold and clock logs and the hashes, written by ``runs/excerpts.py``. ``signoff-10/tree_top_1.7.txt`` is
``scripts/clock_tree_paths.tcl`` on this run's routed top and sign-off's SS parasitics, run in the router's session
after the build, with the build's absolute paths shortened to ``build/``: 819 clock buffers and inverters besides the
413 clock gates (792 in release 1.6), and a mean ``clk`` arrival of 378.8 ps at the top's registers.

Causes and fixes
----------------

**Installs of higher-numbered entries starved.** The tracker started the lowest-numbered ready install, and the
follow pick took the lowest-numbered entry whose GrantAck was in. With one bank loaded, a lower entry was ready
whenever an install could start, so entries 10 to 27 installed only after the requests stopped: the bench's
``install_rotation`` case measured 21,279 cycles from an entry's last acknowledge to its Grant on release 1.6. Both
picks now rotate from the entry after the one last served (a 28-bit mask each); the same case gives at most 365
cycles, and every entry lies between about 310 and 370.

**A miss waited for an unrelated GrantAck.** The ``evict`` flag fed the set match until the entry closed or granted a
replay, so every miss of the set joined an eviction entry whose install was done and whose Grant waited for its
GrantAck. The flag now clears when the install queues its words, as the plan states. ``eviction_after_install`` sees
Retry and the new eviction's SnpInv at cycle 7, eight times out of eight, where release 1.6 sent no snoop while the
GrantAck was held.

**Moved waiters were passed without bound.** A replayed waiter went through the same joins as a new request and was
appended at the tail of each newer eviction or line entry of its set, or of the bank's oldest entry when every way of
its set had an entry. Each move put it behind requests that had arrived after it. Now a replayed miss with no victim
moves to another entry of its set, and the entry that a moved waiter joins becomes its set's queue: new requests of
the set that would neither complete nor join the entry of their line join the queue's tail, until the queue's entry
closes or serves a line of another set, and a queue whose own waiter moves hands the set on with it. In the fault's
ten rounds (``moved_waiter``) 20 later requests were granted before the waiter on release 1.6 and 2 now, the two
decided while it still waited on its first entry. In the random case (``moved_waiter_random``, 6 sets a bank, 12
lines a set, 64 requests in flight) the longest Retry to Grant fell from 8,250 and 5,514 cycles in sign-off's two
random runs (30,371 in its own run) to 2,700 and 3,697.

The other fixed-priority choices were read for the same cause and left as they are (DR-31). The first mended RTL left
three mutants alive that new bench cases now catch (``moved_waiter_high``, ``oldest_third``, ``tag_merge``); a fourth,
in the follow rotation, changes no order that the interface fixes and is listed in the plan.

Against signoff-9
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9`` (release 1.6)
     - ``signoff-10`` (release 1.7)
   * - Cells at synthesis, bank / top
     - 21,922 / 21,610
     - 23,219 / 21,820
   * - Registers at synthesis, bank
     - 5,269 (synthesis of commit ``d3d382b`` run again)
     - 5,379
   * - Placed cells, bank / top
     - 25,241 / 25,592
     - 26,658 / 25,764
   * - Bank utilization
     - 53.5%
     - 54.5%
   * - Setup SS / TT / FF, bank (ps)
     - +80.9 / +163.1 / +196.9
     - +91.4 / +161.8 / +186.3
   * - Setup SS / TT / FF, top (ps)
     - +101.0 / +313.9 / +358.6
     - +83.8 / +293.9 / +342.9
   * - Hold SS / TT / FF, bank (ps)
     - +29.4 / +18.5 / +11.1
     - +12.8 / +16.5 / +11.1
   * - Hold SS / TT / FF, top (ps)
     - +27.4 / +18.9 / +11.5
     - +26.0 / +18.7 / +11.6
   * - Flat timing: setup SS / hold FF / shift hold FF (ps)
     - +80.9 / +11.1 / +11.7
     - +89.7 / +11.1 / +11.5
   * - Clock offset, after / before (ps)
     - 59 / 51
     - 56 / 50
   * - Sign-off mean clk arrival SS / TT / FF, bank (ps)
     - 227.5 / 169.0 / 136.0
     - 218.3 / 162.7 / 131.2
   * - Sign-off mean clk arrival SS / TT / FF, top (ps)
     - 389.8 / 294.3 / 240.4
     - 378.7 / 286.2 / 234.2
   * - Hold cells, bank / top (between clocks)
     - 429 / 789 (15)
     - 363 / 779 (15)
   * - Scan chains
     - 19 of 1,558 or 1,559 flops, one of 73
     - 19 of 1,582 or 1,583 flops, one of 73
   * - Drop, bank VDD / VSS
     - 0.285 / 0.266%
     - 0.285 / 0.266%
   * - Drop, top VDD / VSS
     - 1.537 / 1.704%
     - 1.542 / 1.710%
   * - Power, bank / tile / top's own (mW)
     - 46.25 / 200.51 / 15.50
     - 46.42 / 201.33 / 15.66
   * - Mutants caught, bank / top
     - 28 / 29 of 30
     - 28 / 28 of 30 (control 19 / 20 of 20)
   * - Bench: install wait / moved waiter's Retry to Grant / GrantAck to replay (cycles)
     - 21,279 / 8,250 and 5,514 / 17, this bench on release 1.6's RTL
     - 365 / 2,700 and 3,697 / 17, sign-off's figures

The bank's 110 new registers (the queue flags, the two rotation masks and five pipeline fields in cycles 4 and 5) and
the logic around them add 1,297 cells at synthesis, of which most are small cells of a remapped cone: the cell area
grows 1.4%. The bank's setup slack gained 10.5 ps and the top's lost 17.2 ps on the same floorplan and flow; both stay
over 80 ps.

Runs that did not finish
------------------------

Two earlier builds of this release stopped before the own checks. The first, from ``0671b04``, signed off both levels
but stopped at ``make test-metal-eco``: its ECO test cases named cells of release 1.6's top. The cases were written
again from a development build of the new top (commit ``48edb86``). The second, from ``f7d4327``, was stopped after an
hour: the bank-rate run's constant loop bounds made the simulator unroll them into 165 MB of C++, whose compilation
for the gate-level and coverage runs had not ended after 30 minutes. Commit ``d9687ed`` keeps those loops as loops.

ECO stages and masks
--------------------

The release's commit holds ECO test cases written by ``make eco-cases`` from a development build of this commit's
layout (``final.v`` sha256 efa9848545a7, the same as this run's): the spare inverter of cluster 5 takes the place of
inverter ``_30347_``. ``make test-metal-eco`` and ``make test-spare-eco`` applied the test patches to this run's routed
top and stopped on each bad patch. ``make mask-list`` gives the masks that a metal-only ECO on 1.7 touches: M2, V1, V2 and M3 (4 of 49 layers).
Release 1.7 itself is a full new mask set.

Not checked or open
-------------------

- The bank's utilization rose to 54.5%, inside the 53 to 55% that the targets check holds, with the outline kept.
- The 9-cycle bound of a ready install under back-to-back lookups rests on the design; the bench does not time it.
- ``moved_waiter_random``'s 5,000-cycle bound holds at 64 requests in flight; at 160 to 250 in flight a saturated
  set's backlog reached 4,100 to 5,800 cycles (no later request of the set passed the slowest waiter).
- The targets check holds the banks' and ``axi_clk``'s arrival to 30 ps of ``clk``'s; the 10 ps wanted between
  ``axi_clk`` and ``clk`` is read from its note. The 10 ps hold at FF is read from the reports.
- The trunk's second hop carries 326 um of wire and reaches a 185 ps slew at SS at its last stop (178 ps in 1.6); the
  bank's clock path report was not run.
- Sign-off's RTL check of the bank rests 3 of 16,909 compare points (``snoop_exempt``, ``u_tracker.follow_entry[0]``
  and ``u_tracker.rank[0][0]``) on 20,000 random cycles in 64 runs, not on a proof.
- Power in shift mode is not reported, no ATPG was run, and the drop is static only.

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
