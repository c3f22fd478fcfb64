signoff-3: closure of both levels and release 1.0
==================================================

This run closed what ``signoff-2`` left open: the top's power and drop, the banks' clock arrival, an ECO stage at
each level and scan chains balanced across the levels. It is one ``make signoff THREADS=8 FLOW_THREADS=6
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``f83d9d3`` with an empty ``build/``: both levels from RTL to
GDS, the sign-off command on each, the hand-off views, then the project's own checks. ``signoff run --release`` then
ran at each level on the same build. The RTL is the frozen one of ``signoff-2``.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the ``--record`` runs the record check has nothing to compare, since the run writes ``signoff.csv``; the release
runs compare with it and pass. The own checks of ``make signoff`` all passed:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET X PASS: 4 control outputs known after every reset
   RESET X PASS: 11 control outputs known after every reset
   pass flat timing func slow: setup 106.2 ps, hold 20.0 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 432.3 ps, hold 9.4 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6457.9 ps, hold 16.5 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6695.7 ps, hold 10.2 ps, 0 drivers without parasitics
   check_targets: filter_bank meets its targets
   check_targets: home_agent meets its targets
   GATESIM CORE RESET PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ``signoff-2``
     - Bank
     - Top, ``signoff-2``
     - Top
   * - Cells at synthesis
     - 21,859
     - 21,859
     - 21,046
     - 21,046
   * - Setup slack, SS (ps)
     - +135.7
     - +135.7
     - +111.8
     - +99.8
   * - Hold slack, FF (ps)
     - +8.8
     - +9.9
     - +7.9
     - +9.4
   * - Utilization
     - 54.3%
     - 54.4%
     - 79.6%
     - 79.6%
   * - Static drop, VDD and VSS
     - 0.484%, 0.492%
     - 0.484%, 0.492%
     - refused by sign-off
     - 2.229%, 1.719%
   * - Power at the workload (TT)
     - 43.34 mW
     - 43.34 mW
     - refused by sign-off
     - 188.0 mW with the four banks
   * - Die area (um2), goal
     - 18,892
     - 18,892 (at most 18,900)
     - 106,424
     - 106,424 (at most 106,500)
   * - DRC, LVS
     - clean
     - clean (258 rules; 0 shorts, 0 of 27,926 nets open)
     - clean
     - clean (258 rules; 0 shorts, 0 of 30,607 nets open)

From the two reports (``report.json`` of each whole run):

.. code-block:: text

   filter_bank  setup/func/SS  0.13574 ns (at least 0), rst_n to snoop_set[2]$_SDFFE_PP0P_/D
   filter_bank  hold/func/FF   0.009947 ns (at least 0), u_tracker.g_entry[10].granted[6]$_DFF_P_/QN to
                               u_tracker.g_entry[11].granted[6]$_DFF_P_/SI
   filter_bank  drop/VDD       0.484 % (at most 0.5), 3.39 mV at u_payload_ram.u_macro (45.808, 7.584)
   filter_bank  drop/VSS       0.49214 % (at most 0.5), 3.45 mV at u_payload_ram.u_macro (45.808, 7.584)
   filter_bank  drc deck       ran 258 rules
   filter_bank  lvs            0 shorts; 0 of 27926 nets open; 0 of 188 ports lack their label on their pin
   home_agent   setup/func/SS  0.099819 ns (at least 0), u_bank1/snoop_pair[2] to
                               u_snoop_egress.mesh_snp_flit[71]$_DFF_P_/D
   home_agent   hold/func/FF   0.009368 ns (at least 0), u_snoop_egress.g_bank[2].g_slot[0].word[32]$_DFF_P_/QN to
                               u_snoop_egress.g_bank[3].g_slot[0].word[26]$_DFF_P_/SI
   home_agent   drop/VDD       2.2287 % (at most 2.5), 15.6 mV at u_bank1 (147.208, 105.3)
   home_agent   drop/VSS       1.7189 % (at most 2.5), 12 mV at u_bank3 (346.6, 137.7)
   home_agent   power total    188 mW on the run test=workload, mode func, corner TT
   home_agent   drc deck       ran 258 rules
   home_agent   lvs            0 shorts; 0 of 30607 nets open; 0 of 488 ports lack their label on their pin
   home_agent   levels         filter_bank: its report.json says PASS
   home_agent   goals          die_area_um2 1.0642e+05 (at most 1.065e+05)

Worst paths at each corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - Bank setup
     - +135.7, ``rst_n`` to ``snoop_set[2]``
     - +232.2, ``rst_n`` to ``snoop_tag[18]``
     - +282.2, ``rst_n`` to ``snoop_tag[18]``
   * - Bank hold
     - +20.6, ``s5_tag[22]`` to a tracker tag's scan input
     - +17.0, tracker entry 10 to entry 11 (scan input)
     - +9.9, the same
   * - Top setup
     - +99.8, ``u_bank1/snoop_pair[2]`` to ``mesh_snp_flit[71]``
     - +362.1, ``u_bank3/release_follow`` to ``mesh_cmp_flit[34]``
     - +481.2, ``scan_in[12]`` to ``u_bank3/scan_in[0]``
   * - Top hold
     - +25.8, in-flight queue slot 1 to slot 4 (scan input)
     - +15.7, grant queue of bank 0 to bank 2 (scan input)
     - +9.4, snoop egress slot of bank 2 to bank 3 (scan input)

Power and drop at the top
-------------------------

With the locked power table no longer naming the banks' 32x46, sign-off runs power and drop at the top, and each
bank counts with the 43.34 mW of its own whole run. A development run on the ``signoff-2`` grid read 4.64% of VDD
(32.4 mV, at ``u_bank1``) and 3.27% of VSS (at ``u_bank3``) against the top's 2.5% share. The branch currents of that
run put about 40% of the resistive loss over a bank in the M9 straps, 27% in M7, 19% in M6 and 13% in M8: M9 and M8
are only 1.6 um wide (0.4 ohm a square) at a 20 um pitch, and M7 straps stood 21.6 um apart. The rules allow M8 and
M9 no wider than 2 um, and neither layer carries signals, so we halved the pitch of M7, M8 and M9 instead. The chip's
feed points stay 40 um apart along every M9 strap, now 270 a rail on 39 straps. The drop fell to 2.229% and 1.719%,
which with the bank's 0.492% leaves each rail within its 3%.

Our own drop check (``make check-top-ir-drop``), which stood in while sign-off refused the top's power, read 2.14% on
the ``signoff-2`` layout, against sign-off's 4.64% on the same grid. It is retired, and sign-off's ``ir`` at the top
(2.229% and 1.719% here) replaces it. We did not trace the difference between the two; the own check set M8 and M9
resistances of its own, since the kit gives them none, and that is the first place to look.

Clock arrival at the banks
--------------------------

The tree builder balances each bank's clock pin against the ``max_clock_tree_path`` of the bank's slow view, about
260 ps. That is the bank's latest clock sink, an SRAM clock pin on a buffer of its own, while the bank's registers sit
216 ps behind the pin on average. The view carries no driving cell, and the builder ignores ``set_clock_latency`` on
the pins, so every bank was clocked some 40 ps early. The top's clock script now puts buffers ahead of each bank's
pin until the bank's registers meet the top's at SS (one BUFx4 at three banks, two at ``u_bank1``). Mean arrival of
each clock at the registers, flat timing at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - ``signoff-2`` (ps)
     - ``signoff-3`` (ps)
   * - Top's, ``clk``
     - 450.8
     - 478.5
   * - Banks', ``clk``
     - 393.5
     - 477.7
   * - Top's, ``axi_clk``
     - 449.5
     - 476.5
   * - Banks' offset from the top's
     - -57.3
     - -0.8

The tree's latency rose by 28 ps with the buffers, and the top's setup slack fell from +111.8 to +99.8 ps, because
paths from the banks to the mesh ports lost the early launch.

ECO stage
---------

Both levels now run an ECO stage between detailed routing and fill (``flow/stages/eco.tcl`` with each level's
``eco.tcl``). On extracted parasitics at both corners it repairs design rules, setup and hold, places only the new and
resized cells, and routes only the nets that they touch. In this run it added hold buffers on scan inputs and changed
nothing else; both levels ended with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, resized
     - Setup SS before, after (ps)
     - Hold FF before, after (ps)
   * - ``filter_bank``
     - 5 BUFx2, 0
     - +127.6, +127.6
     - +9.3, +10.3
   * - ``home_agent``
     - 38 BUFx2, 0
     - +93.5, +93.5
     - +8.0, +10.1

These are the flow's own figures after extraction; sign-off read +9.9 ps and +9.4 ps of hold at FF.

Scan chains
-----------

Each of chains 0 to 15 runs through one bank chain and then a segment of 233 to 235 of the top's ``clk`` flops placed
near that bank; chains 16 to 18 take the rest of the top's ``clk`` flops and chain 19 the 73 ``axi_clk`` registers.
The 19 ``clk`` chains hold 1,551 or 1,552 flops, so a pattern shifts in 1,552 cycles, where the three top-only chains
of 2,800 or 2,801 flops set 2,801 before. The scan shift check shifted a pattern through every chain of both levels.

Not run or open
---------------

Nothing is open at either level. The SRAM views are typical only, so every slack that crosses an SRAM, and the power
and drop, are estimates. The drop is static. No ATPG was run.
