route-2: bank at 54%, first routed top
=======================================

The second full pass of the bank, with its outline sized from ``route-1``, and the first pass of the top from its
clock tree to GDS on the routed bank's views. Both levels routed with no router violation, and the top's GDS holds
the bank's.

Bank outline
------------

``route-1`` left 4,137 um2 of cells and 71 um2 of taps beside 5,686 um2 of SRAMs, 52.6% of a 90.72 x 207.36 um
core. The width stays, since the top's row of four banks fixes it, and the core now has 748 rows in place of 768
(90.72 x 201.96 um, die 91.58 x 206.28 um). Columns, word rows and pins are placed as before. That gave 54.0% on
``route-1``'s cells, and the routed bank came out at 53.8%, because it holds 0.8% less cell area than ``route-1``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Core (um)
     - Cells
     - Cell area (um2)
     - Utilization
     - Hold buffers
     - WNS (ps)
     - Hold (ps)
   * - ``route-1``
     - 90.72 x 207.36
     - 27,053
     - 4,137
     - 52.6%
     - 3,256
     - +108.6
     - +9.2
   * - ``route-2``
     - 90.72 x 201.96
     - 26,642
     - 4,105
     - 53.8%
     - 2,904
     - +98.6
     - +9.3

The floorplan check's routed stage failed on its first use: it asked odb's wire for a method that it lacks, then
counted the filler cells as used area (94.9%), and found no chain because the port buffers stand between each
``scan_in`` and its first flop. It now reads wires shape by shape, leaves fillers out and follows port buffers. Both
routed levels pass it (``make check-routed-filter_bank check-routed-home_agent``).

The routed abstract differed from the placed one in two obstructions on the SLVT implant layers, which come from the
cells that repair picks. The abstract now keeps obstructions on routing layers only, and the two abstracts are equal.

Estimates
---------

The stages estimated wires by the platform's values alone. At the top these put the clk tree 40 ps later than
extraction did, and ``axi_clk``, balanced to the estimate, came out late. The first routed top failed hold:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_axi_slave.s_axi_awready$_DFF_P_
             (rising edge-triggered flip-flop clocked by axi_clk)
   Corner: slow
    407.3  407.3   clock network delay (propagated)
    508.6  508.6   clock network delay (propagated)
           -28.8   slack (VIOLATED)

Every stage now names the kit's extraction rules after the block's settings, so that estimates foretell extraction.
The same layout then read a mean clk latency of 439.4 ps by estimate and 439.3 ps extracted, against 479.9 ps before.
The trees' ``set_wire_rc -clock`` lines went, because a later ``set_wire_rc`` replaces the rules.

Top clock trees
---------------

The banks' clock pins are sinks that carry their views' insertion delay (292 ps slow, 169 ps fast), so the tree
reaches them first and delays the top's registers to match. The ``axi_clk`` tree of 73 registers beside its pin took
67 ps against 480 ps for clk, and the crossings failed hold by up to 389 ps. A chain of 15 BUFx4 at the ``axi_clk``
pin now brings its mean latency to that of clk. Extracted, at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Mean latency (ps)
     - Slow
     - Fast
   * - clk, top registers
     - 421.3
     - 247.3
   * - ``axi_clk``
     - 424.8
     - 248.7
   * - bank pins and the views' insertion delay
     - 430
     - 255

Routing
-------

The first detailed route of the top ended with 4 M5 spacing markers, where wires came down to pins of ``u_bank1``
and ``u_bank3`` beside the end of a band M5 strap 0.16 um above the bank's edge:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:_08222_ net:VDD
        bbox = (143.8080, 208.5470) - (143.8120, 208.6000) on Layer M5

The band's M5 straps now stop 2 um short of each bank's north edge, and the route closed with no marker in 13 s.
Global routing left 1 gcell edge over capacity at the bank and 3 at the top, all with free tracks beside them.

Hold
----

Hold repair is the main cost at both levels. The top's tree stage reached the repair's buffer limit (RSZ-0508) after
4,709 buffers with hold met at +10.0 ps, and the top now holds 5,595 hold buffers, 21% of its cells. 3,988 of them
stand before scan inputs, where a chain's neighbours lie on different branches of a 420 ps tree. The bank has 2,904,
11% of its cells, 1,581 of them before scan inputs and 526 before SRAM inputs.

Sign-off
--------

``signoff run signoff/filter_bank.toml --only timing,layout,decks -j 8`` on the routed bank. Every check that ran
passed on its own figures, and each still reads FAIL only under its row in ``signoff/pending``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1123 s
           fail pending/*: nothing fails under the pending row filter_bank:drc: remove the row
           note: the deck ran on 42 of the die's 210 windows; --seed draws others
   figures: die_area_um2=18892 core_area_um2=18322 cell_area_um2=4105.5 wire_length_um=2.3203e+05 power_mw=43.374 period_ns=1.111 setup_slack_ns=0.11081 hold_slack_ns=0.008666 timed_endpoints=22026 exceptions=2 excepted_endpoints=0

Its report gives 53.8% utilization, a drop of 0.492% (3.4 mV, limit 0.5%), no drc marker beyond the 13,984 in rules
that stock blocks break too, no router marker, and 16 ps of clock skew.

.. list-table::
   :header-rows: 1

   * - Bank, sign-off
     - SS
     - TT
     - FF
   * - Setup (ps), func
     - +110.8
     - +217.6
     - +255.9
   * - Hold (ps), func and shift
     - +19.5
     - +15.1
     - +8.7

TNS is 0 in every mode and corner. The drop passes with 0.008 points to spare. The SRAM views are typical only, so
every figure that crosses an SRAM, the drop included, is an estimate.

``signoff run signoff/home_agent.toml --only timing,layout -j 8`` on the routed top, which sign-off times with the
routed bank's views. Every check that ran passed on its own figures, but power and ir could not run:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 650 s
           error run: power.macro_mw: fakeram_32x46 must be a macro of the layout, with a power above zero
   figures: die_area_um2=1.0642e+05 core_area_um2=22745 cell_area_um2=4879.2 wire_length_um=2.5368e+05 period_ns=1.111 setup_slack_ns=0.12751 hold_slack_ns=0.008202 timed_endpoints=33113 exceptions=6 excepted_endpoints=138

Its report gives 13 ps of clock skew, 5.7 ps of port skew and a clock slew of 31 ps.

The 32x46 stands inside the banks, so the top's layout has no such macro for its power figure. The first attempt of
this run stopped in the same checks on the names of the ``axi_clk`` chain, whose buffers and nets were named alike;
they now differ.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - SS
     - TT
     - FF
   * - Setup (ps), func
     - +127.5
     - +376.7
     - +466.2
   * - Hold (ps), func and shift
     - +21.7
     - +14.5
     - +8.2
   * - Mean clk and ``axi_clk`` latency (ps)
     - 420.6, 423.7
     - 310.7, 313.8
     - 248.5, 248.2

TNS is 0 in every mode and corner. Sign-off counts the top's core as the band's rows alone (391.82 x 58.05 um), so
its utilization figure (360%) covers the banks twice over and means nothing here. The flow's figure, 79.1%, counts
cells, taps and macros over the whole core.

Rebuild
-------

The bank's RTL changed after these layouts were synthesized: it now drops an acknowledge that names an entry past the
tracker's depth. Both levels were rebuilt from it to GDS and routed with no marker. Their flow figures, at both
corners together on extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS (ps)
     - Hold (ps)
     - Router markers
   * - filter_bank
     - 26,348
     - 53.7%
     - +72.5
     - +7.4
     - 0
   * - home_agent
     - 27,215
     - 79.1%
     - +130.9
     - +8.6
     - 0

The ``axi_clk`` chain again has 15 buffers, 10.4 ps short of clk at the slow corner by estimate. ``make ci-flow
check-equivalence check-early`` passes on the rebuilt placed levels. The sign-off figures above are those of the
layouts before the rebuild.

Not checked in this run: the top's decks, the function checks, flat timing across the levels, sign-off of the
rebuilt layouts, and the top's power and drop. The drop needs the chip's feed points as power sources in the top's
sign-off configuration (``make power-sources-home_agent`` writes the 276 points, 138 a rail) and the banks' power
from a bank sign-off run on the GDS that the top merges.
