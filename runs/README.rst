Runs
====

One row for each run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
the setup uncertainty, with ideal clocks and wires estimated from placement, so they are estimates until the clock
tree and routing exist. The SRAM views are typical only and carry a 10% derate, which makes every figure that
crosses an SRAM an estimate too.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - ``trial-1``
     - filter_bank
     - placement
     - +96.2
     - 0
     - -0.8
     - not routed
     - not routed
     - 22,856
     - 50.2%
   * - ``trial-1``
     - home_agent
     - placement
     - +40.3
     - 0
     - -7.7
     - not routed
     - not routed
     - 19,099
     - 77.9%
   * - ``trial-2``
     - filter_bank
     - placement
     - +57.9
     - 0
     - -0.4
     - not routed
     - not routed
     - 23,524
     - 50.9%
   * - ``trial-2``
     - home_agent
     - placement
     - +5.9
     - 0
     - -7.5
     - not routed
     - not routed
     - 20,754
     - 78.8%
   * - ``route-1``
     - filter_bank
     - routed, GDS
     - +108.6
     - 0
     - +9.2
     - 1 edge, with free tracks
     - 0 (router), decks not run
     - 27,053
     - 52.6%
   * - ``route-2``
     - filter_bank
     - routed, GDS
     - +98.6
     - 0
     - +9.3
     - 1 edge, with free tracks
     - 0 (router), 0 (drc on 42 of 210 windows)
     - 26,642
     - 53.8%
   * - ``route-2``
     - home_agent
     - routed, GDS with the bank's
     - +114.5
     - 0
     - +8.7
     - 3 edges, with free tracks
     - 0 (router), decks not run
     - 27,239
     - 79.1%
   * - ``signoff-2``
     - filter_bank
     - routed, GDS, whole sign-off
     - +135.7
     - 0
     - +8.8
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 27,105
     - 54.3%
   * - ``signoff-2``
     - home_agent
     - routed, GDS with the bank's, whole sign-off
     - +111.8
     - 0
     - +7.9
     - 3 edges, with free tracks
     - 0 (router), 0 (drc)
     - 29,787
     - 79.6%
   * - ``signoff-3``
     - filter_bank
     - routed, ECO, GDS, whole and release sign-off
     - +135.7
     - 0
     - +9.9
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 27,110
     - 54.4%
   * - ``signoff-3``
     - home_agent
     - routed, ECO, GDS with the bank's, whole and release sign-off
     - +99.8
     - 0
     - +9.4
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 29,676
     - 79.6%
   * - ``signoff-4``
     - filter_bank
     - routed with spare cells, ECO, GDS, whole and release sign-off
     - +98.7
     - 0
     - +9.7
     - 3 edges, with free tracks
     - 0 (router), 0 (drc)
     - 26,745
     - 54.2%
   * - ``signoff-4``
     - home_agent
     - routed with spare cells, ECO, GDS with the bank's, whole and release sign-off
     - +82.8
     - 0
     - +9.6
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 32,757
     - 79.8%
   * - ``signoff-5``
     - filter_bank
     - release 1.1's bank built again, equal by hash; whole and release sign-off
     - +98.7
     - 0
     - +9.7
     - 3 edges, with free tracks
     - 0 (router), 0 (drc)
     - 26,745
     - 54.2%
   * - ``signoff-5``
     - home_agent
     - metal-only ECO on release 1.1's top, GDS with the bank's, whole and release sign-off
     - +82.8
     - 0
     - +9.6
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 32,757
     - 79.8%
   * - ``signoff-6``
     - filter_bank
     - RTL to GDS, chains reordered by clock leaf after the tree; whole and release sign-off
     - +122.1
     - 0
     - +7.1
     - 2 edges, with free tracks
     - 0 (router), 0 (drc)
     - 24,750
     - 53.4%
   * - ``signoff-6``
     - home_agent
     - RTL to GDS, chains reordered by clock leaf after the tree; whole and release sign-off
     - +106.1
     - 0
     - +9.3
     - 12 edges, with free tracks
     - 0 (router), 0 (drc)
     - 25,757
     - 79.2%
   * - ``signoff-7``
     - filter_bank
     - 1.3's bank rebuilt, byte for byte as in ``signoff-6``; whole and release sign-off
     - +122.1
     - 0
     - +7.1
     - as ``signoff-6``
     - 0 (router), 0 (drc)
     - 24,750
     - 53.4%
   * - ``signoff-7``
     - home_agent
     - 1.3's top rebuilt, byte for byte as in ``signoff-6``; whole and release sign-off
     - +106.1
     - 0
     - +9.3
     - as ``signoff-6``
     - 0 (router), 0 (drc)
     - 25,757
     - 79.2%
   * - ``signoff-7``
     - home_agent_eco
     - functional metal-only ECO on 1.3's routed top, 28 nets routed again; whole and release sign-off
     - +106.1
     - 0
     - +9.3
     - not run again (incremental route of 26 nets)
     - 0 (router), 0 (drc)
     - 25,757
     - 79.2%
   * - ``signoff-8``
     - filter_bank
     - RTL to GDS at 1.0 GHz with the new grid; whole and release sign-off
     - +47.3
     - 0
     - +13.8
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 25,949
     - 53.8%
   * - ``signoff-8``
     - home_agent
     - RTL to GDS at 1.0 GHz with the count reads; whole and release sign-off
     - +104.0
     - 0
     - +13.1
     - 7 edges, with free tracks
     - 0 (router), 0 (drc)
     - 27,251
     - 79.4%
   * - ``signoff-9``
     - filter_bank
     - RTL to GDS at 1.0 GHz, leaves at a 45 ps slew, hold on sign-off's extraction; whole and release sign-off
     - +80.9
     - 0
     - +11.1
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 25,241
     - 53.5%
   * - ``signoff-9``
     - home_agent
     - RTL to GDS at 1.0 GHz with the clock trunk and the centred M6 straps; whole and release sign-off
     - +101.0
     - 0
     - +11.5
     - 3 edges, with free tracks
     - 0 (router), 0 (drc)
     - 25,592
     - 79.2%
   * - ``signoff-10``
     - filter_bank
     - RTL to GDS at 1.0 GHz with the tracker of stepping 0x04; whole and release sign-off
     - +91.4
     - 0
     - +11.1
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 26,658
     - 54.5%
   * - ``signoff-10``
     - home_agent
     - RTL to GDS at 1.0 GHz on the new banks, ID 0x53484104; whole and release sign-off
     - +83.8
     - 0
     - +11.6
     - 8 edges, with free tracks
     - 0 (router), 0 (drc)
     - 25,764
     - 79.3%
   * - ``signoff-11``
     - filter_bank
     - RTL to GDS from release 1.7's design files, the same layout byte for byte; whole and release sign-off
     - +91.4
     - 0
     - +11.1
     - 1 edge, with free tracks
     - 0 (router), 0 (drc)
     - 26,658
     - 54.5%
   * - ``signoff-11``
     - home_agent
     - RTL to GDS from release 1.7's design files, the same layout byte for byte, ID 0x53484104; whole and release
       sign-off
     - +83.8
     - 0
     - +11.6
     - 8 edges, with free tracks
     - 0 (router), 0 (drc)
     - 25,764
     - 79.3%

In the placement rows hold is before the clock tree and before hold repair. Routed rows are timed on extracted wires
with the clock tree, at the slow and the fast corner together. The top's utilization counts the banks as macros.

The bank of ``signoff-1`` (``route-2`` rebuilt on the frozen RTL) is signed off: setup +94.7 ps, hold +7.1 ps at the
fast corner, 53.7% utilization, 0 router and DRC markers, 0.492% drop. Its figures are in ``signoff.csv``.

``signoff-2`` rebuilt both levels on the RTL of the second design review. The bank gives SIGNOFF PASS in a whole run,
and its figures are in ``signoff.csv``; the top's whole run is open only on the power and drop that sign-off refuses.

``signoff-3`` is release 1.0: one clean ``make signoff`` on commit ``f83d9d3`` with the ECO stages, the buffers ahead of
the banks' clock pins, the balanced scan chains and the denser top grid. Both levels give SIGNOFF PASS in whole and
release runs, and every own check passes (`signoff-3.rst <signoff-3.rst>`_). Its figures are in ``signoff.csv``.

``signoff-4`` is release 1.1: one clean ``make signoff`` on commit ``11f7a22`` with spare-cell clusters at both
levels, the top's pins held at release 1.0's places, the top's own abstract, the scan DEF files and the spare map
among the views, and the clock offset check. An attempt on ``3f176bb`` passed sign-off too but moved 440 of the top's
pins, and was not released.
Both levels give SIGNOFF PASS in whole and release runs, and every own check passes
(`signoff-4.rst <signoff-4.rst>`_). Its figures are in ``signoff.csv``.

``signoff-5`` is release 1.2: one clean ``make signoff`` on commit ``7ca55bf``, which rebuilt release 1.1 from its
commit ``11f7a22`` and changed the ID register's revision with two spare gates on 1.1's top, in the metal and via
layers alone. Both levels give SIGNOFF PASS in whole and release runs, the top with sign-off's frozen check, and every
own check passes (`signoff-5.rst <signoff-5.rst>`_). Its figures are in ``signoff.csv``. ``releases.tsv`` names each
release by its commit.

``signoff-6`` is release 1.3: one clean ``make signoff`` on commit ``9b88b73``, which built both levels again from
release 1.2's RTL with the scan chains reordered by clock leaf after the tree and hold repaired after global routing
only where it misses. The top's hold buffers fell from 8,192 to 1,117 and the bank's from 2,956 to 918. Both levels
give SIGNOFF PASS in whole and release runs, and every own check passes (`signoff-6.rst <signoff-6.rst>`_). Its figures
are in ``signoff.csv``.

``signoff-7`` is release 1.4: one clean ``make -j3 signoff`` on commit ``85ecb3f``, which rebuilt release 1.3 at both
levels byte for byte and applied a functional metal-only ECO to its routed top: an acknowledge past the tracker is
logged as error 5 and left out of ACKS, and the ID reads 0x53484103, with ten spare gates of clusters 2 and 8. The
ECO has its own sign-off configuration, ``home_agent_eco``, with a frozen table against 1.3's top. All three
configurations give SIGNOFF PASS in whole and release runs, and every own check passes on 1.3 and on the ECO'd top
(`signoff-7.rst <signoff-7.rst>`_). Its figures are in ``signoff.csv``.

``signoff-8`` is release 1.5, the 1.0 GHz grade: one clean ``make -j2 signoff`` on commit ``a070180``, which built
both levels from RTL carrying release 1.4's function, with the snoop egress's count reads, the grade's port budgets,
hold aims and clock offset, and the bank's new grid. Both levels give SIGNOFF PASS in whole and release runs, and every
own check passes (`signoff-8.rst <signoff-8.rst>`_). Its figures are in ``signoff.csv``, beside the rows of 1.4's
``home_agent_eco``, which stay as ``signoff-7`` wrote them.

``signoff-9`` is release 1.6: one clean ``make -j2 signoff`` on commit ``d3d382b``, which built both levels again from
release 1.5's RTL with the top's ``clk`` tree for its registers alone and a trunk of its own to the banks, hold
repaired on sign-off's extraction with delay cells and 10 ps aims, the bank's leaves at a 45 ps slew, and the top's M6
straps centred on the banks. The mean ``clk`` arrival at SS fell from 506.1 and 517.7 ps to 418.8 and 430.3 ps, the
hold cells from 1,261 and 2,295 to 429 and 789, and the top's drop from 2.427% to 1.537% of VDD. Both levels give
SIGNOFF PASS in whole and release runs, and every own check passes (`signoff-9.rst <signoff-9.rst>`_). Its figures are
in ``signoff.csv``, beside the rows of 1.4's ``home_agent_eco``, which stay as ``signoff-7`` wrote them.

``signoff-10`` is release 1.7, stepping 0x04: one clean ``make -j2 signoff`` on commit ``d9687ed``, which built both
levels from RTL whose victim tracker starts installs and sends follow tokens in rotation, ends an eviction's hold on
its set when its install queues its words, and makes the entry that a moved waiter joins its set's queue. The longest
wait from an entry's last acknowledge to its Grant under load on one bank fell from 21,279 to 365 cycles, and a moved
waiter is passed by 2 later requests where it was passed by 20. Both levels give SIGNOFF PASS in whole and release
runs, and every own check passes (`signoff-10.rst <signoff-10.rst>`_). Its figures are in ``signoff.csv``, beside the
rows of 1.4's ``home_agent_eco``, which stay as ``signoff-7`` wrote them.

``signoff-11`` is release 1.8: one clean ``make -j2 signoff`` on commit ``f4ad12e``, whose design files are release
1.7's. It gave 1.7's final DEF, GDS and netlist of both levels byte for byte, and ``signoff.csv`` came out unchanged.
The release changes one sentence of the interface, on when an eviction is in flight. Both levels give SIGNOFF PASS in
whole and release runs, and every own check passes (`signoff-11.rst <signoff-11.rst>`_).
