signoff-4: spare cells at both levels and release 1.1
======================================================

This run lays both levels out again with spare-cell clusters and hands off the corrected views: the top's own
abstract, a scan DEF of each level and the spare-cell map. It is one ``make signoff THREADS=8 FLOW_THREADS=6
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``11f7a22`` with an empty ``build/``: both levels from RTL to
GDS, the sign-off command on each, the hand-off views with their checks, then the project's own checks.
``signoff run --release`` then ran at each level on the same build. The RTL is the frozen one of ``signoff-2``.

Two earlier attempts were not released. The first was stopped after the bank's whole run, because its clone stood
where sign-off found no lock files beside it and gave the lock check N/A. The second, on commit ``3f176bb``, passed
sign-off at both levels in whole and release runs and every own check, but its top had moved 440 of the 486 signal
pins from their places in release 1.0 (section Pins below). The run recorded here started again from an empty
``build/`` with the pins held.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make signoff`` all passed:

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

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-3``
     - Bank
     - Top, ``signoff-3``
     - Top
   * - Cells at synthesis
     - 21,859
     - 21,859
     - 21,046
     - 21,056
   * - Cells placed (taps and fill aside)
     - 27,110
     - 26,745, of which 140 spare
     - 29,676
     - 32,757, of which 150 spare
   * - Setup slack, SS (ps)
     - +135.7
     - +98.7
     - +99.8
     - +82.8
   * - Hold slack, FF (ps)
     - +9.9
     - +9.7
     - +9.4
     - +9.6
   * - Utilization, spare cells counted
     - 54.4%
     - 54.23%
     - 79.6%
     - 79.82%
   * - Utilization without the spare cells
     -
     - 54.10%
     -
     - 79.80%
   * - Static drop, VDD and VSS
     - 0.484%, 0.492%
     - 0.484%, 0.492%
     - 2.229%, 1.719%
     - 2.229%, 1.719%
   * - Power at the workload (TT)
     - 43.34 mW
     - 43.35 mW
     - 188.0 mW with the four banks
     - 188.4 mW with the four banks
   * - Die area (um2), goal
     - 18,892
     - 18,892 (at most 18,900)
     - 106,424
     - 106,424 (at most 106,500)
   * - DRC, LVS
     - clean
     - clean (258 rules; 0 shorts, 0 of 27,449 nets open)
     - clean
     - clean (258 rules; 0 shorts, 0 of 33,563 nets open)
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The utilizations are the flow's count of cells, taps and macros over the core; the top's counts the banks as macros.
The bank's stays within the 53 to 55% that ``make check-targets`` allows with and without its spare cells, which take
23.1 um2 of its 18,322 um2 core.

From the two reports (``report.json`` of each whole run):

.. code-block:: text

   filter_bank  setup/func/SS  0.098727 ns (at least 0), s4_way[1]$_DFF_P_/QN to u_sharer_ram3.u_macro/wd_in[15]
   filter_bank  hold/func/FF   0.009714 ns (at least 0), u_tracker.g_entry[2].granted[6]$_DFF_P_/QN to
                               u_tracker.g_entry[10].granted[6]$_DFF_P_/SI
   filter_bank  drop/VDD       0.484 % (at most 0.5), 3.39 mV at u_payload_ram.u_macro (45.808, 7.584)
   filter_bank  drop/VSS       0.49214 % (at most 0.5), 3.45 mV at u_payload_ram.u_macro (45.808, 7.584)
   filter_bank  power total    43.35 mW on the run test=workload, mode func, corner TT
   filter_bank  lvs            0 shorts; 0 of 27449 nets open; 0 of 188 ports lack their label on their pin
   home_agent   setup/func/SS  0.082838 ns (at least 0), u_bank1/snoop_pair[0] to
                               u_snoop_egress.mesh_snp_flit[62]$_DFF_P_/D
   home_agent   hold/func/FF   0.009638 ns (at least 0), g_bank[0].u_inflight_queue.g_slot[4].request_word[30]$_DFF_P_/QN
                               to g_bank[0].u_inflight_queue.g_slot[3].request_word[30]$_DFF_P_/SI
   home_agent   drop/VDD       2.2289 % (at most 2.5), 15.6 mV at u_bank1 (147.208, 105.3)
   home_agent   drop/VSS       1.7193 % (at most 2.5), 12 mV at u_bank3 (346.6, 137.7)
   home_agent   power total    188.4 mW on the run test=workload, mode func, corner TT
   home_agent   lvs            0 shorts; 0 of 33563 nets open; 0 of 488 ports lack their label on their pin
   home_agent   levels         filter_bank build/signoff/filter_bank/report.json says PASS
   home_agent   goals          die_area_um2 1.0642e+05 (at most 1.065e+05)

Worst paths at each corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - Bank setup
     - +98.7, ``s4_way[1]`` to ``u_sharer_ram3`` write data
     - +221.4, ``rst_n`` to ``snoop_set[6]``
     - +271.3, ``rst_n`` to ``snoop_set[6]``
   * - Bank hold
     - +26.2, ``snoop_exempt_core[5]`` to a tracker entry's scan input
     - +15.8, tracker entry 17 to entry 18 (scan input)
     - +9.7, tracker entry 2 to entry 10 (scan input)
   * - Top setup
     - +82.8, ``u_bank1/snoop_pair[0]`` to ``mesh_snp_flit[62]``
     - +354.3, ``u_bank3/snoop_pair[1]`` to ``mesh_snp_flit[61]``
     - +456.1, ``scan_in[12]`` to ``u_bank3/scan_in[0]``
   * - Top hold
     - +23.4, in-flight queue of bank 2, slot 5 to slot 7 (scan input)
     - +13.7, the same
     - +9.6, in-flight queue of bank 0, slot 4 to slot 3 (scan input)

Spare cells
-----------

Each level now places spare-cell clusters after the scan swap and ahead of global placement
(``flow/lib/spares.tcl``). A cluster is a NAND2, NOR2, XOR2, inverter, buffer, AOI21, OAI21 and AO22 on one row and
two ``SDFHx1`` scan flops on the row above, each row with a tie-low cell. The bank takes 14 clusters on an even
lattice over its rows, the top 15 where a trial placement puts the most logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare flops
     - Tie cells
     - Of the routed cells
   * - ``filter_bank``
     - 14
     - 140
     - 28
     - 28
     - 0.52% of 26,745
   * - ``home_agent``
     - 15
     - 150
     - 30
     - 30
     - 0.46% of 32,757

The spare flops are on the clock tree, the scan enable and the chains, so the bank's chains grew from 1,317 or
1,318 flops to 1,324 or 1,325, and every ``clk`` chain of the top from 1,551 or 1,552 to 1,558 or 1,559. Sign-off's
structure, equiv, rtl and power checks passed the spare cells without an entry in either configuration: the gates'
open outputs reach nothing, and the flops' data inputs are constant in the functional mode. The equivalence proof of
the placed bank in CI also passed with them.

The bank's setup slack fell from +135.7 to +98.7 ps. The clusters on the bank's lattice moved its placement, and its
worst path now ends at a sharer macro's write data after the hold buffers that every SRAM input needs. The bank's
``snoop_pair`` outputs also come later: the clock-to-output of ``snoop_pair[0]`` in the bank's slow view grew from
383.4 to 409.6 ps at the first point of its table, and the top's worst path starts there. Both levels keep the margin
that their targets ask for, so no change followed.

Pins
----

The second attempt placed the top's pins with the pin placer, as release 1.0 did. The top is synthesized against the
bank's placed slow view, which changed with the bank's placement, so its netlist changed by ten cells, and the placer
put 440 of the 486 signal pins elsewhere: the snoop link moved from M7 onto M5, the snoop-response link from M5 onto
M7, the other links to new spans, and every AXI4-Lite pin 0.864 um north. Only the clock, reset, scan and test pins
stayed. A chip that has placed release 1.0 would have to route every mesh port again. The floorplan now places each
signal pin from ``flow/home_agent/pins.tsv``, which ``scripts/pin_plan.py`` wrote from release 1.0's final DEF, and
fails on a port that the plan lacks. Read back by the same script, this run's final DEF gives the plan exactly.

The second attempt, for comparison (both levels SIGNOFF PASS in whole and release runs, every own check passed):

.. list-table::
   :header-rows: 1

   * - Top figure
     - Second attempt, pins moved
     - This run, pins held
   * - Setup slack, SS (ps)
     - +60.7
     - +82.8
   * - Hold slack, FF (ps)
     - +8.9
     - +9.6
   * - Cells placed
     - 29,989
     - 32,757
   * - Hold buffers
     - 5,688
     - 8,192
   * - Power with the four banks (mW)
     - 188.1
     - 188.4
   * - Largest ``axi_clk`` offset after and before ``clk`` (ps)
     - 37, 18
     - 39, 37

With the pins held, the top's hold repair after global routing added 2,948 buffers where the second attempt's added
964, and the top holds 8,192 hold buffers against 5,618 in release 1.0. Every one sits between a flop's output and
the next flop's scan input, since repair aims 10 ps past each hold check at FF and chained flops of neighbouring
clock leaves differ in arrival. We didn't trace why this placement needs so many more. Against the second attempt
the top holds 2,504 more hold buffers, 2,768 more cells in all, and draws 0.3 mW more, and no target comes near its
limit because of them.

The top's abstract
------------------

The top's abstract is now written by ``flow/home_agent/abstract.tcl`` from the final database, and ``make views``
checks both abstracts against their layouts before it copies them (``scripts/check_abstract.py``). In this run both
passed every item (the lines at the top of this record). Run on release 1.0's abstract and layouts in a development
run, the same check failed four items of the top, as it must:

.. code-block:: text

   FAIL keep-out home_agent: 10 shapes in (366.144, 0) to (396.144, 30) um: obstruction on M1 at (0, 0) to
       (396.144, 268.65) um; obstruction on M2 at (0, 0) to (396.144, 268.65) um; ...
   FAIL Pad home_agent: 1 shape on Pad: obstruction at (0, 0) to (396.144, 268.65) um
   FAIL supply pin home_agent VDD: nothing on M8
   FAIL supply pin home_agent VSS: nothing on M8

The scan DEF check, run by ``make test-check-scan-def`` on this layout, fails on a copy of the bank's scan DEF with
the 10th and 20th flops of chain 1 swapped, with one FAIL line for each of the two places.

The banks' insertion delay
--------------------------

The bank's view step now records the mean arrival of ``clk`` at the bank's registers at the slow corner, 213.0 ps on
this layout, and the top's clock script reads it in place of the fixed 216 ps of release 1.0. To see what the change
did, we built the top of the second attempt's layout once more with the fixed 216 ps. Both builds put one BUFx4 ahead
of each bank's clock pin and gave the same final DEF and netlist (SHA-256 ``c141559d…`` and ``a03213fb…``). With 3 ps
less insertion each bank's registers sit 3 ps later against the top's (``u_bank0`` 1.7 ps before the top's
registers, against -1.3 ps with 216), and the script stops at the buffer that brings the gap within half a buffer's
delay either way. This run's layout was built with the figure read from the view only.

Clock offset
------------

``make check-clock-offset`` reads the worst paths between the two clocks from flat timing of the functional mode with
the pins aligned, takes the largest offset each way that those paths stand, and times the whole design again with
``axi_clk``'s pin moved by each (a source latency on ``axi_clk``, so the AXI4-Lite port budgets move with it). Worst
slack of the paths between the clocks with the pins aligned:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk``, setup, hold (ps)
     - ``axi_clk`` to ``clk``, setup, hold (ps)
   * - SS
     - 479.1, 76.0
     - 200.2, 103.8
   * - FF
     - 587.9, 40.0
     - 611.6, 37.2

.. code-block:: text

   largest offset of axi_clk after clk: 39 ps, limited by hold from clk to axi_clk at fast
       (u_counters.count[6]$_DFFE_PP_/QN to u_axi_slave.s_axi_rdata[6]$_DFFE_PP_/D, slack 39.973 ps)
   largest offset of axi_clk before clk: 37 ps, limited by hold from axi_clk to clk at fast
       (u_registers.register_active$_DFF_P_/QN to u_counters.count[164]$_DFFE_PP_/D, slack 37.198 ps)
   pass flat timing func slow, axi_clk +39 ps: setup 89.8 ps, hold 23.4 ps, 0 drivers without parasitics
   pass flat timing func fast, axi_clk +39 ps: setup 431.1 ps, hold 1.0 ps, 0 drivers without parasitics
   pass flat timing func slow, axi_clk -37 ps: setup 89.8 ps, hold 23.4 ps, 0 drivers without parasitics
   pass flat timing func fast, axi_clk -37 ps: setup 431.1 ps, hold 0.2 ps, 0 drivers without parasitics
   CLOCK OFFSET PASS: flat timing with axi_clk 39 ps after clk and 37 ps before it

The chip may therefore leave ``axi_clk`` up to 39 ps after ``clk`` or 37 ps before it. Both figures are hold limits
at FF with no margin, so they hold for this layout only. On the 1.0 layout a development run gave 45 and 18 ps, and
the second attempt 37 and 18 ps, where ``scan_in[19]``, which the functional mode times against ``clk``, limited the
first figure on its way to an ``axi_clk`` flop's scan input. The offset was not timed in shift mode, where the tester
drives both pins from one clock.

Repeatability
-------------

A second build from a clean clone of the same commit, with ``FLOW_THREADS=6``, gave the same final DEF, GDS and
netlist of each level as this run:

.. code-block:: text

   filter_bank  final.def  c421d2508856ec1dd9a434b8e0fe7be724f61109b143efd9ceec898b90ca12df
   filter_bank  final.gds  e6cd213269ac6f7812529554a08ea38a877b3b414fc480ab804a8e53ea896c51
   filter_bank  final.v    800c06502d02a3bfbecb3edb5399a880395d359f8cd5ad6dcc79796951848405
   home_agent   final.def  9b91b88c0cc9e1e5c3ca711a5c139471cd6d3244d297e853669795c24c49d92b
   home_agent   final.gds  b80d0f6ad530c325096eedefa2b04f20c04747b46f540ae656e36fbe93e2e905
   home_agent   final.v    9225822f7bcfe359b34d8afe0ccf8a74efac124078fdad4da2ae99de54852298

The development build of the same flow files, in a third folder, gave the same hashes too, and the bank's match the
second attempt's, whose bank flow files were the same.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``e429c01`` (this run's commit and a change to ``tools/README.rst``) with an empty
``HOME`` and 8 threads gave "10 passed, 0 failed" in 1,015 s, beside this run's top sign-off on the same machine:
550 s for sign-off's bench, coverage and mutants at both levels, 239 s for the early sign-off, 142 s for the
equivalence check's own test, and 84 s for the rest. The new ``test-check-clock-offset`` takes 36 s.

Not run or open
---------------

Nothing is open at either level. The SRAM views are typical only, so every slack that crosses an SRAM, and the power
and drop, are estimates. The drop is static. No ATPG was run, and no chip-level tool has read the new abstract or the
scan DEF files. The spare gates are not tested, since their outputs reach nothing. The cause of the top's extra hold
buffers was not traced.
