route-1: first routed bank
==========================

The first full pass of the bank from its netlist to a routed layout and GDS. After global placement the scan chains
are stitched by location, the ports get buffers, and the design is repaired and legalized. The clock tree follows,
with setup repair (SLVT allowed) and hold repair at the slow and fast corners, then global routing with a second
repair on the routes' parasitics, detailed routing, filler cells, extraction and our own GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement (``trial-2``)
     - 23,524
     - 50.9%
     - 0%
     - +57.9
     - 0
     - -0.4
   * - placement, chains stitched
     - 23,713
     - 50.9%
     - 0%
     - +71.7
     - 0
     - +22.0
   * - clock tree and repair
     - 26,119
     - 52.2%
     - 0.6%
     - +34.3
     - 0
     - +9.9
   * - global route and repair
     - 27,053
     - 52.6%
     - 1.0%
     - +95.0
     - 0
     - +10.1
   * - routed, extracted
     - 27,053
     - 52.6%
     - 1.0%
     - +108.6
     - 0
     - +9.2

Flow figures are at both corners with derates. Before the tree, hold is with ideal clocks.

Clock tree
----------

The first tree let the tree builder hang the nine SRAMs on the nearest register leaf net. Three of them landed on one
leaf, which then clocked its registers 130 ps late and the SRAMs 150 ps late. After the tree the bank missed setup
by 89 ps and hold by 110 ps, and repair added 3,737 hold buffers:

.. code-block:: text

   Endpoint: install_payload_q[27]$_DFF_P_   clock network delay 377.9   slack -109.7 (VIOLATED)
    409.65 source latency u_sharer_ram3.u_macro/clk ^

Each SRAM now gets a buffer of its own, a copy of the nearest register leaf buffer on the same parent net, placed beside
that leaf buffer so that the parent net carries no long branch. The tree has 386 buffers, a latency of 237 to 249 ps
and 11.7 ps of skew by its own estimate (51 ps between registers by the timer, derates included).

Hold
----

Hold repair added 3,256 buffers in all, 12% of the cells. Of the pins that they drive, 1,895 are scan inputs, 498 SRAM
inputs, 101 data inputs of flops and 134 logic gates (912 drive further hold buffers). The scan paths go straight from
one flop's QN to the next flop's SI, and the flow leaves scan_en free, so every one is checked at the fast corner with
the 8 ps uncertainty and our 10 ps margin. The SRAMs ask 50 ps of hold on every input.

Routing
-------

Global routing ended with one gcell edge over its adjusted capacity, with free tracks, and 293 mm of wire. The first
detailed route left 9 violations: 6 were M4 spacing between a pin at the end of one SRAM's edge and the obstruction
of the SRAM stacked against it, and 3 were the clock pin, which was 0.048 um wide (M5's width table allows 0.024 or
0.12) and stood half outside the die. The SRAMs of one column now stand 0.96 um apart, and the clock pin is 0.024 um
wide on an M5 track, inside the die. The route then closed with no violation in 18 s.

Sign-off
--------

``signoff run signoff/filter_bank.toml --only timing,layout`` on the first routed layout:

.. code-block:: text

   ERROR power        yosys exited with 1: ... Cannot add cell `\clock_u_payload_ram_u_macro' because a signal with the same name was already created
   FAIL  parasitics   9 of 27761 loaded nets have no or partial parasitics (unrouted or open?): clock_u_payload_ram_u_macro, ...
   FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: ack_valid, lookup_valid, scan_out[0], ...
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.078531 hold_slack_ns=0.00799

The SRAM clock buffers had the name of their nets, and some ports had no buffer. The buffers now take their own names,
and the repair stage buffers every port. On the second layout every check that ran passed on its own figures:

.. code-block:: text

   figures: setup_slack_ns=0.1209 hold_slack_ns=0.008323 power_mw=43.389 wire_length_um=2.3262e+05
   ir_drop_pct 0.492 (limit 0.5)   clock_latency_ns 0.229   clock_skew_ns 0.020   port_skew_ns 0.011   clock_slew_ps 30.0

Each check still reads FAIL, because signoff/pending holds rows for placement, macros, grid, routing, antenna,
power, ir, corners, parasitics, slack, clocks and electrical, and nothing fails under them now. The drop passes with
8 uV to spare, and the SRAMs' power in it is only what their Liberty and our 2.0 and 0.5 mW state, so it is an
estimate.

Not checked in this run: drc and lvs (``decks``), the shift simulation of the chains, flat timing with the top, and the
bank's utilization against its plan. At 52.6% the routed bank lies under the planned 54%, since scan, the tree and
repair added 15% to the placed cells against the 10% that the plan allowed for, but the placed cells were fewer than
planned. The SRAM views are typical only, so every figure that crosses an SRAM is an estimate.
