Soapstone-HA integration notes
==============================

``home_agent`` is the snoop-filter home agent of one mesh stop, a hard block of 396.144 x 268.65 um on ASAP7 that the
chip places once at each of its 32 mesh stops. It holds four copies of the hardened partition ``filter_bank`` and the
top's own logic with its two retry-list SRAMs, 38 SRAM macros in all. Release 1.8 is of the 1.0 GHz speed grade: it
runs at 1.0 GHz on ``clk`` (1.000 ns), with an AXI4-Lite slave on ``axi_clk`` at 500 MHz (2.000 ns), divided from the
same source. These notes give what the chip needs to place, feed, clock, constrain, reset and test it. Release 1.8 is
stepping 0x04 (ID 0x53484104) with release 1.7's layout, the same in every layer (section Steppings). Figures come from
run ``signoff-10`` (`runs/signoff-10.rst <../runs/signoff-10.rst>`_), release 1.7, unless the text says otherwise;
release 1.8's run ``signoff-11`` (`runs/signoff-11.rst <../runs/signoff-11.rst>`_) gave the same layout and figures.
Figures given for releases 1.5 and 1.6 come from their runs ``signoff-8`` and ``signoff-9``, and those for releases 1.3
and 1.4, at 900 MHz, from ``signoff-6`` and ``signoff-7``.

Outline
-------

The block is a rectangle with its origin at the lower-left corner. We built and checked it in orientation N only, and
the abstract states no symmetry, so the chip places it unrotated and unmirrored, with the mesh links facing north.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die (DEF ``DIEAREA``)
     - (0, 0) to (396.144, 268.65) um
   * - Abstract
     - ``SIZE 396.144 BY 268.65``, ``CLASS BLOCK``, ``FOREIGN home_agent 0 0``
   * - Core
     - (2.16, 2.16) to (393.984, 266.49) um, 391.824 x 264.33 um
   * - Standard-cell rows
     - only in the band north of the banks, from y = 208.44 um
   * - Banks
     - ``u_bank0`` to ``u_bank3`` from west to east at x = 2.592, 102.384, 202.176 and 301.968 um, each
       91.584 x 206.28 um, at y = 2.16 um and ``u_bank3`` at 34.56 um
   * - Orientation
     - N

The south-east corner holds a keep-out of 30 x 30 um, from (366.144, 0) to (396.144, 30) um, for the tile's process
monitor and thermal diode. The layout has a placement blockage and an obstruction on every routing layer there, and
nothing of the block may stand inside it (``make check-targets``). ``u_bank3`` is raised 32.4 um to
clear it, the M9 straps above it start at y = 31 um, and the M8 straps at its heights end by x = 361.92 um. The
abstract holds no pin or obstruction there on any layer, so the chip can place the process monitor and thermal diode
in the keep-out and reach them from the south and east edges. The layout's own blockages there are not part of the
abstract (see Hand-off views).

Pins
----

The mesh links lie on the north edge and everything else on the west edge. The table gives each group from east to
west on the north edge and from north to south on the west edge, with its span in x on the north edge and in y on the
west edge. The pins' shapes in the abstract ``home_agent.lef`` and in the final DEF agree for all 486 signal pins.
They are the pins of release 1.0. The floorplan places each from the pin plan ``flow/home_agent/pins.tsv``, which
``scripts/pin_plan.py`` wrote from that release's final layout, because a pin placer moves pins with every change of
the netlist. A first layout of release 1.1, placed by the pin placer, had moved 440 of them.

.. list-table::
   :header-rows: 1
   :widths: 36 6 8 26 24

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Bit 0
   * - ``mesh_cmp_valid``, ``mesh_cmp_credit``
     - N
     - M7
     - 233.728 to 233.888
     -
   * - ``mesh_cmp_flit[63:0]``
     - N
     - M7
     - 225.536 to 233.632
     - west end
   * - ``mesh_snp_valid``, ``mesh_snp_credit``
     - N
     - M7
     - 186.624 to 186.784
     -
   * - ``mesh_snp_flit[95:0]``
     - N
     - M7
     - 174.336 to 186.528
     - west end
   * - ``mesh_req_valid``, ``mesh_req_credit``
     - N
     - M7
     - 133.504 to 133.664
     -
   * - ``mesh_req_flit[95:0]``
     - N
     - M7
     - 121.216 to 133.408
     - west end
   * - ``mesh_srsp_flit[63:0]``
     - N
     - M5
     - 103.872 to 109.944
     - east end
   * - ``mesh_srsp_credit``, ``mesh_srsp_valid``
     - N
     - M5
     - 103.680 to 103.800
     -
   * - ``s_axi_wstrb[3:0]``
     - W
     - M4
     - 259.392 to 259.704
     - north end
   * - ``s_axi_wdata[31:0]``
     - W
     - M4
     - 256.320 to 259.320
     - north end
   * - ``s_axi_rresp[1:0]``
     - W
     - M4
     - 256.128 to 256.248
     - north end
   * - ``s_axi_rdata[31:0]``
     - W
     - M4
     - 253.056 to 256.056
     - north end
   * - ``s_axi_bresp[1:0]``
     - W
     - M4
     - 252.864 to 252.984
     - north end
   * - ``s_axi_awprot[2:0]``, ``s_axi_awaddr[11:0]``
     - W
     - M4
     - 251.424 to 252.792
     - north end
   * - ``s_axi_arprot[2:0]``, ``s_axi_araddr[11:0]``
     - W
     - M4
     - 249.984 to 251.352
     - north end
   * - the ten valid and ready signals of ``s_axi_``
     - W
     - M4
     - 249.024 to 249.912
     -
   * - ``axi_clk``
     - W
     - M6
     - 239.488 to 239.520
     -
   * - ``clk``
     - W
     - M6
     - 237.568 to 237.600
     -
   * - ``rst_n``, ``axi_rst_n``, ``scan_en``
     - W
     - M4
     - 214.368 to 214.584
     -
   * - ``scan_in[19:0]``
     - W
     - M4
     - 212.448 to 214.296
     - south end
   * - ``scan_out[19:0]``
     - W
     - M4
     - 210.528 to 212.376
     - south end
   * - ``test_mode``
     - W
     - M4
     - 210.432 to 210.456
     -

Pins on M7 are 0.032 x 0.069 um at a pitch of 0.128 um, pins on M5 and M4 are 0.024 um wide and 0.084 um deep at
0.096 um, and the two clock pins are 0.64 x 0.032 um on M6 tracks, 1.92 um apart. Within each address group the
``prot`` bits lie north of the address bits.

Power
-----

Both rails have the same grid. In the band of the top's cells there are M1 and M2 follow-pin rails and M5 straps at a
pitch of 5.4 um. M6 straps at 5.4 um cross the whole die and land on the banks' M5 supply pins, and M7 straps at
10.8 um join them to the M8 and M9 mesh (``flow/home_agent/floorplan.tcl``). Inside a bank, M1 and M2 rails and M5
straps feed the cells and the SRAMs' M4 supply pins. From release 1.5 the bank's M5 straps stand in pairs every
5.28 um, one pair over the middle of every SRAM (the plan's section Power). They are the bank's supply pins, and the
top's M6 straps land on all 17 of each rail in every bank, as in release 1.4. From release 1.6 each pair of the top's
M6 straps is centred on the banks' mid-height, which moves them 0.652 um south of 1.5's places. M7 to M9 are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 22 22 12

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - VDD centres (um)
     - VSS centres (um)
     - Straps per rail
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 2.892 + 5.4k, to 262.092
     - y = 2.508 + 5.4k, to 261.708
     - 49
   * - M7
     - vertical
     - 0.544
     - 10.8
     - x = 5.248 + 10.8k, to 383.248
     - x = 4.16 + 10.8k, to 392.96
     - VDD 36, VSS 37
   * - M8
     - horizontal
     - 1.6
     - 10
     - y = 9.36 + 10k, to 259.36
     - y = 6.16 + 10k, to 266.16
     - VDD 26, VSS 27
   * - M9
     - vertical
     - 1.6
     - 10
     - x = 9.36 + 10k, to 389.36
     - x = 6.16 + 10k, to 386.16
     - 39

The M8 and M9 straps of each rail are the abstract's ``VDD`` and ``VSS`` pins (see Hand-off views). The M9 straps run
from the south to the north edge of the core, except the three east-most of each rail, which start at y = 31 um above
the keep-out.

The chip's grid must feed every M9 strap of each rail at points 40 um apart along it, on the rows y = 20, 60, 100, 140,
180, 220 and 260 um, so that both rails are fed at the same heights. That gives 7 points on each strap and 6 on the
three straps of each rail above the keep-out, 270 points a rail and 540 in all. The first layouts had M7 to M9 at
twice these pitches, 20 M9 straps and 138 points a rail, and the drop at the banks was then 4.6% of VDD (see the
plan's section Power). The 40 um spacing along a strap is our assumption about the chip's grid, unchanged. ``signoff/home_agent.sources.toml`` lists
them, written from the final layout by ``flow/home_agent/power_sources.tcl``. Our drop budget takes these points as
ideal supplies, so the chip's own drop up to them is outside it.

The 3% static drop of each rail is shared between the levels, since their drops add. A bank takes 0.5%, counted from
its own M5 pins, and the top 2.5%, from the feed points to the banks' pins and the top's cells. Drops are counted
against 0.70 V at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 20 20

   * - Level
     - Share
     - Static drop at sign-off
     - Fed at
     - Run
   * - ``filter_bank``
     - 0.5%
     - VDD 0.285%, VSS 0.266%, at ``u_payload_ram`` (2.00 and 1.86 mV)
     - its M5 pins
     - ``signoff-10``
   * - ``home_agent``
     - 2.5%
     - VDD 1.542%, VSS 1.710%, at ``u_bank1`` and ``u_bank3`` (10.8 and 12.0 mV)
     - 270 M9 points a rail
     - ``signoff-10``

The two add to at most 1.83% of VDD and 1.98% of VSS, against the 3% (release 1.5: 2.71% and 2.10%, with the top at
2.427% and 1.834%). At the top each bank draws the 46.42 mW of its own sign-off run, so most of the top's drop lies on
the way to the banks' pins. Sign-off feeds a bank's current into the middle and the ends of each of its M5 supply pins,
and the centred M6 straps shorten the stretch of pin between those points and the top's vias; the drop gain rests on
that model of the pins. At 900 MHz, on the bank grid of release 1.4, the bank's drop was 0.484% of VDD and 0.492% of VSS, at the payload
SRAM (run ``signoff-6``). At 1.0 GHz that grid would have given 0.527% and 0.536% (development run), past the bank's
share, which the new strap pairs over the SRAMs remedy.

Power is sign-off's, at the typical corner on the bench's sustained workload (``test=workload``, in which every pair
reads lines that the filter tracks, one request offered a cycle), at 1.0 GHz. The activity comes from a simulation
without cell delays, so glitch power is left out. Sign-off gives each level's power in these parts (run
``signoff-10``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part (mW)
     - ``filter_bank``, each of four
     - ``home_agent``, with the four banks
   * - Clock
     - 1.11
     - 2.20
   * - Sequential
     - 1.82
     - 2.48
   * - Combinational
     - 1.33
     - 1.35
   * - Macro
     - 42.16
     - 195.31
   * - Total
     - 46.42
     - 201.33
   * - Leakage, within the parts above
     - 1.26
     - 0.32

Release 1.5 drew 46.32 mW a bank and 201.27 mW for the tile (run ``signoff-8``), with 1.13 and 2.53 mW in the clock
parts. At 900 MHz releases 1.3 and 1.4 drew 43.35 mW a bank and 187.92 and 187.93 mW for the tile (runs
``signoff-6`` and ``signoff-7``). Most of the rise at 1.0 GHz is the SRAMs' clock-pin power in their Liberty views,
which grows with the clock.

For each SRAM, sign-off adds the specification's 2.0 mW per 256x64 and 0.5 mW per 32x46 to the power that its typical
Liberty gives. A bank's macro part therefore holds 8 x 2.0 + 0.5 = 16.5 mW from the specification on top of
25.66 mW from the Liberty. The top's macro part holds its two retry-list 256x64, with 4.0 mW from the
specification and 5.64 mW from the Liberty, and each bank counted with the 46.42 mW
total of its own run. Both figures are summed for every SRAM, and the static drop above follows from that sum, so the
power and the drop are conservative estimates.

Leakage is another view of the same power, not a part of its own. Sign-off also splits the power into internal,
switching and leakage power (bank 26.83, 1.82 and 1.26 mW, top
9.06, 2.28 and 0.32 mW). These three add up to the Liberty's power
alone, 29.92 mW in a bank and 11.66 mW at the top, without the specification's SRAM
figures and, at the top, without the banks.

Clocks
------

``clk`` (1.000 ns) and ``axi_clk`` (2.000 ns) enter on the west edge. ``axi_clk`` must come from the chip's clock
generator, divided by two from the source of ``clk``, so that each of its rising edges coincides at the pins with every
other rising edge of ``clk``. The constraints define both clocks at their pins with rising edges at time 0, and time
the paths between them as synchronous with the same 30 ps setup and 8 ps hold uncertainty as the paths within one
clock. In scan shift the tester drives both pins at 100 MHz with their edges together.

The chip's clock generator may leave an offset between the two pins, which adds to the paths between the clocks. From
release 1.5 the block is designed to stand at least 30 ps each way, with ``axi_clk`` later or earlier than ``clk``.
The layout flow repairs the paths between the clocks with 30 ps more setup and hold uncertainty each way than sign-off
uses (the plan's section Clocking), and sign-off times the pins aligned. Up to release 1.4 the offset was only
measured, and 1.3 and 1.4 stood 37 ps with ``axi_clk`` later but only 23 ps with it earlier (runs ``signoff-6`` and
``signoff-7``).

``make check-clock-offset`` measures the offset that the layout stands, in the functional mode at SS and FF, by giving
``axi_clk`` a source latency in flat timing. This moves its edges at every register and keeps the constraints' pairing
of edges, and the AXI4-Lite port delays, which refer to an ``axi_clk`` register, move with it. The slack of paths
within one clock and at the AXI4-Lite ports therefore stays as it is. The worst paths between the clocks limit the
offset each way:

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - ``axi_clk`` pin
     - Largest offset (ps)
     - Limiting path
     - Slack, pins aligned (ps)
   * - after ``clk``
     - 56
     - hold from ``clk`` to ``axi_clk`` at FF, ``u_counters.count[43]`` to ``u_axi_slave.s_axi_rdata[11]``
     - +56.1
   * - before ``clk``
     - 50
     - hold from ``axi_clk`` to ``clk`` at FF, ``u_registers.count_enable`` to ``u_counters.count[4]``
     - +50.3

These figures come from ``make check-clock-offset`` in run ``signoff-10`` (release 1.5: 54 and 52 ps). Each offset is
the slack rounded down to a whole ps, with no margin. The check fails if either is under 30 ps. It then times the design flat with ``axi_clk``
moved by each derived offset and by exactly 30 ps each way, and every path must pass setup and hold at both corners.
The chip's clock generator and trees must keep ``axi_clk`` within 30 ps of ``clk`` at the pins, and may use up to the
measured figures above. Scan shift was not timed with an offset.

From release 1.6 the ``clk`` tree serves the top's registers, and a trunk of buffers of its own runs from the pin
along the band's south rows to the banks' clock pins, with delay buffers that bring the banks' registers to the top's
(the plan's section Clock trees, hold repair and the top's grid). A chain of buffers at the ``axi_clk`` pin brings
that clock's mean latency close to ``clk``'s (``flow/home_agent/clock.tcl``), so that paths between the two clocks see
little more skew than paths within one. In run ``signoff-10`` the mean arrival of ``axi_clk`` at the top's registers is
9.0 ps before that of ``clk`` at SS in flat timing (release 1.5: 0.6 ps after), and sign-off's own timing puts it
3.3 ps before at SS, 8.6 ps before at TT and 14.9 ps before at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - ``clk``, pin to registers (ps)
     - ``axi_clk``, pin to registers (ps)
   * - SS, 0.63 V, 100 C
     - 347.9 to 443.3
     - 373.0 to 445.7
   * - TT, 0.70 V, 25 C
     - 260.8 to 345.8
     - 277.2 to 307.2
   * - FF, 0.77 V, 0 C
     - 211.4 to 293.6
     - 219.8 to 233.0

These are the minimum and maximum clock tree paths of the top's Liberty views of run ``signoff-10`` at an input
transition of 20 ps, without the driver (release 1.5: ``clk`` 448.7 to 529.9 ps at SS, 333.1 to 387.9 ps at TT and
266.2 to 311.7 ps at FF). At the slow corner the flat timing of run ``signoff-10``, with the constraints' driver
(``BUFx4_ASAP7_75t_L``) and the 5% late derate, puts the mean arrival of ``clk`` at 407.3 ps at the top's registers
and 417.2 ps at the banks', and of ``axi_clk`` at 398.3 ps (release 1.5: 506.1, 517.7 and 506.7 ps; release 1.3:
438.8, 449.2 and 429.5 ps). Sign-off's mean arrival of ``clk`` at the top's registers, the mean of early and late, is
378.7 ps at SS, 286.2 ps at TT and 234.2 ps at FF. The top's ``clk`` tree has 819 buffers and inverters besides its
413 clock gates (``scripts/clock_tree_paths.tcl`` on the routed top with sign-off's SS parasitics), and the bank's
insertion delay is 207.8 ps at SS in its slow view (release 1.5: 889 and 227.2 ps).

The top's Liberty views (``home_agent_slow.lib``, ``home_agent_typical.lib``, ``home_agent_fast.lib``) mark both clock
pins ``clock : true`` and give each a ``min_clock_tree_path`` and a ``max_clock_tree_path`` table, a minimum pulse width
and a minimum period. In run ``signoff-10`` the minimum period of ``clk`` is 917.6 ps at SS, 689.1 ps at TT and
576.5 ps at FF, and of ``axi_clk`` 740.5, 532.1 and 413.6 ps (release 1.5: 906.7, 665.6 and 541.0 ps, and 714.5,
515.6 and 402.7 ps). Every port arc is related to one of the two clocks. The mesh ports,
``scan_in[18:0]`` and ``scan_out[18:0]`` relate to ``clk``, the AXI4-Lite ports, ``scan_in[19]`` and ``scan_out[19]`` to
``axi_clk``, and ``scan_en`` and ``test_mode`` to both. ``rst_n`` has setup checks against both clocks and ``axi_rst_n``
against ``axi_clk``, with no hold checks. The Liberty says nothing of the phase between the clocks, so the chip's
constraints must state it, with ``axi_clk`` as a clock divided by two from the source of ``clk``. The abstract marks
both clock pins ``USE SIGNAL``, so the chip's tools take their role from the Liberty.

Port budgets
------------

The budgets are the specification's, in ``constraints/home_agent.sdc`` and in the ``[[timing.port]]`` tables of
``signoff/home_agent.toml`` and its limits, which sign-off holds the constraints to. They are given for functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
     - Driver and load
   * - ``mesh_*``
     - ``clk``
     - 0, 420
     - 0, 470
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 0, 1,100
     - 0, 1,100
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 0, 300
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_out``
     - ``clk``
     -
     - 0, 300
     - 10 fF
   * - ``rst_n``
     - ``clk``
     - paths from the pin at most 1,000, no hold check
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``axi_rst_n``
     - ``axi_clk``
     - paths from the pin at most 2,000, no hold check
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``clk``, ``axi_clk``
     -
     -
     -
     - ``BUFx4_ASAP7_75t_L``

The scan and test ports keep 30% of the core cycle in functional mode, 300 ps where releases up to 1.4 had 333 ps. In
shift mode the mesh and AXI4-Lite ports keep these budgets, and the scan and test ports take 3,000 ps each way of
the 10 ns cycle. The reset pins are asynchronous, so their paths are bounded with ``set_max_delay
-ignore_clock_latency`` in place of a clocked check. The reserved and unused inputs (``mesh_req_flit[95:64]``,
``mesh_srsp_flit[44:28]`` and ``[63:53]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, both ``prot`` ports,
``s_axi_wdata[31:1]`` and ``s_axi_wstrb[3:1]``) reach no register and have no arcs in the Liberty.

Note that the budgets count from the mean arrival of the clock at the top's registers, not from the clock pin. The
handed-off SDC names the clock pin of one register, which sign-off picked at the slow corner to stand for the mean, as
the reference of every port delay. An input delay of 420 ps therefore assumes that the mesh stop launches on a clock
that arrives with the home's registers'. In sign-off's timing of run ``signoff-10`` that reference stands 378.7 ps
after the ``clk`` pin at SS, 286.2 ps at TT and 234.2 ps at FF, and the ``axi_clk`` reference 375.4, 277.5 and
219.3 ps (release 1.5: ``clk`` 473.6, 350.4 and 280.4 ps; releases 1.3 and 1.4: 409 ps at SS). The chip must balance
the mesh stop's and the AXI4-Lite master's clocks to the home's insertion delay, or take the difference out of these
budgets.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at any time, but each must stay asserted
for at least two ``axi_clk`` periods (four ``clk`` periods). Each passes a two-flop synchronizer of its own clock, and
``rst_n`` has a second one on ``axi_clk`` for the AXI4-Lite slave. Every register resets synchronously, so a clock must
run while its reset is asserted. A reset reaches every register by the fourth rising edge of its clock after the pin
falls, and every register is out of reset by the fourth rising edge after it rises. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset alone
     - What it does
     - First transfer accepted after release
   * - ``rst_n``
     - Restarts the core domain of the mesh stop: filter, victim trackers, retry list, credits, counters and error log.
       No flit is taken while it is asserted, and the AXI4-Lite slave holds AWREADY, WREADY and ARREADY low while its
       registers keep their values. After release each bank clears its 256 sets, then the home returns its 8 request
       and 8 snoop-response credits, one a cycle, and sets STATUS.READY. The epoch that snoops carry toggles.
     - A request sent with the first ``mesh_req_credit`` that the mesh stop receives. An AXI4-Lite access, at the
       fourth rising edge of ``axi_clk`` after release.
   * - ``axi_rst_n``
     - The AXI4-Lite slave and its registers return to their reset values, an access in flight is dropped, and the
       ready signals stay low. The core domain runs on, counting with CTRL.COUNT_ENABLE back at 1.
     - An access offered in the first cycle after release, at the fourth rising edge of ``axi_clk``.

Counting from the RTL, when ``rst_n`` rises in cycle 0 the first ``mesh_req_credit`` is high in cycle 267. That is 3
cycles for the synchronizer and the reset register, 256 for the clear, and 8 for the banks to return their lookup
credits and the top to start the mesh credits. The count was not measured. The bench checks that no request or
snoop-response credit leaves before the clear has ended, and that a request sent on the first credit is taken. It also
offers an AXI4-Lite read in the first cycle after an AXI reset and checks its data.

A core-domain reset empties the filter, so the home no longer knows which cores hold its lines. The system must run it
as a recovery of the stop's whole coherence domain, as `interface.rst <interface.rst>`_ requires in its section Resets:

- Before ``rst_n`` is asserted, every core stops sending requests to this stop, writes back and drops every line homed
  here, and forgets its requests here that had no Comp or Grant.
- The mesh stop's end of each of the four links restarts with ``rst_n`` and holds no credits, since the core reset
  covers the whole mesh stop. It returns its snoop and completion credits, at most 31 a channel, from the fifth rising
  edge of ``clk`` after ``rst_n`` rises. Pulses before that edge may be lost.
- After STATUS.READY each core sets its completion count for this home to 0, as the home does, and sends its forgotten
  requests again.
- Every acknowledge and GrantAck from before one reset must have arrived before the next reset is released, because
  the epoch has one bit. The home drops those that arrive after the reset and counts them in STALE_ACKS.

The home can't check these rules, since it can't see the cores. An AXI reset alone drops an access in flight, so the
AXI4-Lite master must be reset with it or give the access up.

Test
----

Every flop of the function is a mux-D scan flop, the kit's ``SDFHx*`` with a QN output only. ``scan_en`` selects the
scan input of every flop and drives the test enable of every clock gate, so in shift every flop is clocked whatever
its functional enable. ``test_mode`` is held high through test and low in functional use. It acts only on the top's
three reset synchronizers, which then pass their pin straight through, so that the tester controls the resets from
the pins without the two synchronizing flops. ``rst_n`` still passes one register (``top_reset_n``, ``bank_reset_n``)
on its way to the top's logic and the banks, while in the ``axi_clk`` domain both pins act directly. The banks have a
``test_mode`` port but don't use it. No chain mixes clocks, so there are no lockup latches.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and drives ``clk`` and ``axi_clk`` with one 100 MHz
clock, so that their rising edges fall together, as sign-off's shift mode times them. In each 10 ns cycle it applies
the next bit of every chain at ``scan_in[19:0]`` no later than 3 ns after the rising edge and strobes
``scan_out[19:0]`` in the last 3 ns before the next rising edge, at which every chain moves on by one flop. Like
every port budget, the 3 ns count from the mean clock arrival at the top's registers (see Port budgets). The reset
pins and the functional inputs play no part in the shift, and the shift check holds the reset pins high and the
other inputs low.

The top has 20 chains. Chain 4b + k enters ``u_bank<b>`` at its ``scan_in[k]``, runs through the bank's chain k and
leaves at the bank's ``scan_out[k]`` into a segment of the top's ``clk`` flops placed near that bank, which ends at
the top's ``scan_out[4b + k]``. Chains 16 to 18 run through the top's ``clk`` flops alone, and chain 19 holds the 73
``axi_clk`` flops. The top holds 8,432 ``clk`` flops and each bank 5,407, the spare flops included.

``make views`` hands the chains off as a scan DEF of each level, ``filter_bank_scan.def`` and
``home_agent_scan.def`` (DEF 5.8, section ``SCANCHAINS``), which ``flow/stages/scan_def.tcl`` traces from the
level's final database. Each chain is one ``ORDERED`` list in a partition of its own, from ``START PIN scan_in[i]``
to ``STOP PIN scan_out[i]``, with every flop as ``( IN SI ) ( OUT QN )`` in the order in which a bit passes it. At
the top the bank chain is one element, the bank instance with ``( IN scan_in[k] ) ( OUT scan_out[k] )`` and
``( BITS n )`` for its n flops, which the bank's scan DEF lists. Before either file is copied, ``make views`` walks
every chain in each level's final netlist from ``scan_in`` to ``scan_out``, through buffers and inverters and at the
top through the bank's netlist, and compares it with the scan DEF element by element
(``scripts/check_scan_def.py``). ``make test-check-scan-def`` shows it failing on a copy of the bank's scan DEF with
two flops of one chain swapped.

Each flop passes on the complement of what it holds, and every chain of the bank also passes inverters that
synthesis and timing repair put on flop outputs. A chain inverts when its flops and inverters together are odd. The
tables give each chain's length, its inverters and whether ``scan_out`` carries the complement of the bit shifted in.
The figures come from the check in ``make views`` in run ``signoff-10``. Release 1.7 adds 110 registers in each bank
(the tracker's queue flags and two rotation masks, and pipeline registers), so every chain but the ``axi_clk`` one
is longer than in releases 1.2 to 1.6. The inverters follow each layout's chain order and repair, so the chip must
take the lengths and inversions from these tables and not from an earlier release's.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Bank chain
     - Length
     - Inverters
     - Inverted at ``scan_out``
   * - 0
     - 1,351
     - 20
     - yes
   * - 1
     - 1,352
     - 68
     - no
   * - 2
     - 1,352
     - 42
     - no
   * - 3
     - 1,352
     - 10
     - no

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 14 16

   * - Top chain
     - Path
     - Length
     - Inverters
     - Inverted at ``scan_out``
   * - 0
     - ``u_bank0`` chain 0 (1,351), then 231 of the top's
     - 1,582
     - 20
     - no
   * - 1
     - ``u_bank0`` chain 1 (1,352), then 230 of the top's
     - 1,582
     - 68
     - no
   * - 2
     - ``u_bank0`` chain 2 (1,352), then 230 of the top's
     - 1,582
     - 42
     - no
   * - 3
     - ``u_bank0`` chain 3 (1,352), then 230 of the top's
     - 1,582
     - 10
     - no
   * - 4
     - ``u_bank1`` chain 0 (1,351), then 231 of the top's
     - 1,582
     - 20
     - no
   * - 5
     - ``u_bank1`` chain 1 (1,352), then 230 of the top's
     - 1,582
     - 68
     - no
   * - 6
     - ``u_bank1`` chain 2 (1,352), then 230 of the top's
     - 1,582
     - 42
     - no
   * - 7
     - ``u_bank1`` chain 3 (1,352), then 230 of the top's
     - 1,582
     - 10
     - no
   * - 8
     - ``u_bank2`` chain 0 (1,351), then 231 of the top's
     - 1,582
     - 20
     - no
   * - 9
     - ``u_bank2`` chain 1 (1,352), then 231 of the top's
     - 1,583
     - 68
     - yes
   * - 10
     - ``u_bank2`` chain 2 (1,352), then 230 of the top's
     - 1,582
     - 42
     - no
   * - 11
     - ``u_bank2`` chain 3 (1,352), then 230 of the top's
     - 1,582
     - 10
     - no
   * - 12
     - ``u_bank3`` chain 0 (1,351), then 231 of the top's
     - 1,582
     - 20
     - no
   * - 13
     - ``u_bank3`` chain 1 (1,352), then 230 of the top's
     - 1,582
     - 68
     - no
   * - 14
     - ``u_bank3`` chain 2 (1,352), then 230 of the top's
     - 1,582
     - 42
     - no
   * - 15
     - ``u_bank3`` chain 3 (1,352), then 230 of the top's
     - 1,582
     - 10
     - no
   * - 16
     - the top's ``clk`` flops
     - 1,582
     - 0
     - no
   * - 17
     - the top's ``clk`` flops
     - 1,582
     - 0
     - no
   * - 18
     - the top's ``clk`` flops
     - 1,583
     - 0
     - yes
   * - 19
     - the top's ``axi_clk`` flops
     - 73
     - 0
     - yes

A pattern takes 1,583 shift cycles, the longest chain (15.8 us at 100 MHz). For a chain of length L, count the cycle
that ends with the first rising edge of the shift as cycle 1. The bit applied at ``scan_in`` in cycle n is strobed at
``scan_out`` in cycle n + L, as applied or inverted as the table gives. The first L bits strobed are the chain's
earlier contents, those of its last flop first. After L cycles the flop at place p of the ``ORDERED`` list, counted
from ``scan_in``, holds the bit applied in cycle L + 1 - p. Whether it holds that bit or its complement depends on
the flops and inverters ahead of it, which the scan DEF doesn't give. The netlist gives them, and the flow's chain
records (``scan_chains.txt``) list each flop's polarity.

``make check-scan-shift`` shifts a pattern through every chain of both levels' netlists and fails unless each
``scan_out`` gives it back as the chain's record says (run ``signoff-10``). In a development run on the 1.0 layout we
also read both ``SCANCHAINS`` sections, merged into each level's final DEF, with OpenROAD's DEF reader, which found
every chain with all its elements. That reading was not repeated on the layouts of later releases. Before the
chains were balanced, the top's ``clk`` flops stood on chains 16 to 18 alone (2,800 or 2,801 flops), and a pattern took
2,801 shift cycles.

Spare cells
-----------

Both levels hold spare cells for metal-only fixes, in clusters of about 3.3 x 0.54 um on two rows. The first row has a
NAND2, NOR2, XOR2, inverter, buffer, AOI21, OAI21 and AO22 with every input on the row's tie-low cell and every output
open. The AO22 and the inverter make a 2:1 mux, which the kit lacks. The second row has two scan flops
(``SDFHx1_ASAP7_75t_L``) with their data input on that row's tie-low cell. The flops are on the clock tree, the scan
enable and the chains like any other flop, so a fix that takes one into use keeps its clock and its chain link and
moves only the data input and the output's loads. The plan's section Spare cells gives the reasons.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Of the level's routed cells
     - Placed
   * - ``filter_bank``
     - 14
     - 140, of which 28 flops
     - 0.53% of 26,658
     - on an even lattice over the bank's rows
   * - ``home_agent``
     - 15
     - 150, of which 30 flops
     - 0.58% of 25,764
     - in the band, where a trial placement put the most logic

Every spare cell is named ``spare_<cluster>_<cell>``, with ``<cell>`` one of ``nand2``, ``nor2``, ``xor2``, ``inv``,
``buf``, ``aoi21``, ``oai21``, ``ao22``, ``flop0`` and ``flop1``, and the tie cells ``spare_<cluster>_tie`` and
``spare_<cluster>_flop_tie``. They are fixed in place, and the gates and tie cells are marked don't-touch in the
databases. ``spare_cells.tsv`` among the views lists each with its level, master, place in its level's coordinates,
state and the nets on its pins, and ``spare_clusters.tsv`` what each cluster has free and in use. In release 1.7 every
spare of both levels is free: 140 in the bank and 150 at the top. Since release 1.5 carries 1.4's change in its RTL, the
ten gates of the top's clusters 2 and 8 that 1.4 used are free again, and the top's clusters stand where release 1.5's
trial placement put them. A bank's spares are listed once in the bank's coordinates and stand in each of the four banks.
The figures come from ``spare_cells.tsv`` and the flow's final reports in run ``signoff-10``. Each cluster also has its
two tie cells, which the table doesn't count.

Steppings
---------

The revision byte of the ID register tells software which stepping it runs on (the interface's section Steppings).
Each release is built from its own commit:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 40 24

   * - Release
     - Commit
     - ID
     - Made as
     - Clock
   * - 1.0, 1.1
     - ``f83d9d3``, ``11f7a22``
     - 0x53484101
     - full mask sets
     - 900 MHz
   * - 1.2
     - ``7ca55bf``
     - 0x53484102
     - metal-only ECO on 1.1's top, new M2 to M6 and V1 to V5
     - 900 MHz
   * - 1.3
     - ``9b88b73``
     - 0x53484102
     - full mask set
     - 900 MHz
   * - 1.4
     - ``85ecb3f``
     - 0x53484103
     - metal-only ECO on 1.3's top, new M2 to M6 and V1 to V5
     - 900 MHz
   * - 1.5
     - ``a070180``
     - 0x53484103
     - full mask set
     - 1.0 GHz
   * - 1.6
     - ``d3d382b``
     - 0x53484103
     - full mask set
     - 1.0 GHz
   * - 1.7
     - ``d9687ed``
     - 0x53484104
     - full mask set
     - 1.0 GHz
   * - 1.8
     - ``f4ad12e``
     - 0x53484104
     - 1.7's masks, documents revised
     - 1.0 GHz

Release 1.8 is release 1.7's layout. Built from its own commit, it gave the same GDS, DEF and netlists of both levels
as 1.7, byte for byte (the hashes in run ``signoff-11``), and the same sign-off figures. It changes one sentence of
the interface, section Waiting lists and Grants, on when an eviction is in flight, so that it states what 1.7's design
does. The chip needs no new masks for it.

Release 1.7 is stepping 0x04, a full new mask set at the 1.0 GHz grade. Its bank has new RTL for the victim tracker:
installs and follow tokens are served in rotation over the entries, an eviction stops taking the misses of its set once
its install has queued its words, and a waiter that moves becomes its set's queue (the interface's sections Waiting
lists and Grants and Steppings, and the design review's Fifth review). The constraints, outlines, macro places, pins,
spare clusters, grid and flow are release 1.6's, and both levels are laid out again from the new RTL, so 1.7 takes none
of 1.6's masks. The chip must take from 1.7's views everything that the layout makes: the GDS, the netlists, the SPEF,
the Liberty views with their insertion delays, minimum periods and clock tree paths, the port budgets' reference
(sections Clocks and Port budgets), the scan DEF with each chain's order, length and inversion (section Test), the spare
tables and the abstract's obstructions. The pins, the outline, the M8 and M9 supply pins with their feed points, and the
port budgets themselves stay as in 1.6.

Release 1.5 is a full new mask set of revision 0x03 at the 1.0 GHz grade. Its ID reads 0x53484103 as 1.4's does, and
it has 1.4's function, register map and behaviour cycle by cycle, so software has no need to tell the two apart. Both
levels are built again in every layer from RTL that holds 1.4's change, with the count reads of the 1.0 GHz grade (the
plan's section 1.0 GHz grade), so 1.5 takes none of 1.4's masks, front-end layers included.

The floorplan and the pin plan did not change, so 1.5 keeps the outline, the pins with their places and layers, the
top's supply straps and feed points, the mesh and AXI4-Lite port budgets, the resets, the ports, clocks and lengths of
the scan chains, and the test procedure. These change, and the chip must take them from 1.5's views:

- the clock periods, 1.000 and 2.000 ns, the scan and test ports' budget of 300 ps in functional mode and the bounds
  of the reset pins (section Port budgets)
- the clock offset, now designed to stand at least 30 ps each way (section Clocks)
- every view of both levels: the GDS, the netlists, the SPEF, the Liberty views with their insertion delays and
  minimum periods, the constraints, and the scan DEF with each chain's order and inversion (section Test)
- the bank's grid, whose M5 straps and with them the bank's supply pins stand at a new pitch (section Power). The
  top's abstract keeps its M8 and M9 pins, and its obstructions in the 2.16 um margin follow the top's own wires to
  the pins, so the chip must check against 1.5's file.
- the spare tables, in which every spare is free and the top's clusters stand at new places (section Spare cells)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5, ``signoff-8``
     - Release 1.6, ``signoff-9``
     - Release 1.7, ``signoff-10``
   * - Bank's worst setup slack at SS and hold slack at FF (ps)
     - +47.3 / +13.8
     - +80.9 / +11.1
     - +91.4 / +11.1
   * - Top's setup slack, SS / TT / FF (ps)
     - +104.0 / +309.4 / +358.4
     - +101.0 / +313.9 / +358.6
     - +83.8 / +293.9 / +342.9
   * - Top's hold slack, SS / TT / FF (ps)
     - +27.2 / +22.7 / +13.1
     - +27.4 / +18.9 / +11.5
     - +26.0 / +18.7 / +11.6
   * - Flat timing, functional mode: setup at SS, hold at FF (ps)
     - +83.8 / +14.2
     - +80.9 / +11.1
     - +89.7 / +11.1
   * - Largest offset of the ``axi_clk`` pin after and before ``clk`` (ps)
     - 54 / 52
     - 59 / 51
     - 56 / 50
   * - Reference of the port budgets, ``clk`` at the top's registers, SS (ps)
     - 473.6
     - 389.8
     - 378.7
   * - Tile's power at the workload, TT (mW)
     - 201.27
     - 200.51
     - 201.33
   * - Top's static drop, VDD / VSS
     - 2.427% / 1.834%
     - 1.537% / 1.704%
     - 1.542% / 1.710%

Which masks a metal-only ECO on 1.7 touches is shown by ``make mask-list``, which compares 1.7's top with the ECO
stages' test patch on it. In that patch a free spare inverter takes the place of a functional inverter next to it, with
the same input and output (the plan's section Metal-only ECO). In run ``signoff-10`` the masks that change are M2, V1,
V2 and M3 (4 of 49 layers), as on 1.5 and 1.6 (runs ``signoff-8`` and ``signoff-9``). A fix that changes other nets can
reach other layers, so each stepping's own list stands.

Earlier steppings. Release 1.2 changed only the ID register, with two spare gates of cluster 7 wired in the metal and
via layers of release 1.1's top. Release 1.3 kept 1.2's function and ID and was rebuilt in every layer, with the scan
chains reordered by clock leaf, which cut the top's hold buffers from 8,192 to 1,117 (run ``signoff-6``). Release 1.4
remains the metal-only stepping of 1.3: ten spare gates of the top's clusters 2 and 8 log an acknowledge for tracker
entry 28 to 31 as error 5 and set the ID to 0x53484103, on 1.3's front-end masks, V0 and M1 (run ``signoff-7``). It
is built from its own commit, ``85ecb3f``, which rebuilds 1.3 and applies the patch, as 1.2 is built from ``7ca55bf``.
Both patches are kept in ``eco/``, outside the build, and run only at those commits. Release 1.6 kept 1.5's RTL and ID
and was laid out again in every layer, with new clock trees, hold repaired on sign-off's extraction and the top's M6
straps centred on the banks (run ``signoff-9``).

Hand-off views
--------------

``make views`` builds the folder of views (``views.mk``) and its manifest, ``manifest.tsv``, which gives each file's
SHA-256, what it serves and what made it, under the commit it was built from. The folder holds these 28 views and the
manifest, and nothing else. All of them come from the flow's layouts of both levels and their whole sign-off runs in
run ``signoff-10``. The manifest names the commit as it stood before the first sign-off run of
``make signoff``, since sign-off's ``--record`` then rewrites ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - What it is for
     - Made by
   * - ``home_agent.gds``
     - layout of the top with the four banks merged in, the SRAMs as black boxes
     - the flow's final stage, with the bank's GDS merged in
   * - ``filter_bank.gds``
     - layout of the bank alone, the SRAMs as black boxes
     - the flow's final stage
   * - ``home_agent.lef``
     - abstract of the top for the chip, with pins, VDD and VSS as the M8 and M9 straps, obstructions on M1 to M7
       and V8, and the keep-out and Pad free
     - ``flow/home_agent/abstract.tcl`` on the top's final database, checked by ``scripts/check_abstract.py``
   * - ``filter_bank.lef``
     - abstract of the bank as the top places it, with pins, VDD and VSS on M5, and obstructions on M1 to M5
     - ``flow/stages/abstract.tcl`` on the bank's final database
   * - ``home_agent_slow.lib``, ``home_agent_typical.lib``, ``home_agent_fast.lib``
     - timing of the top at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with its clock tree and
       extracted wires, one corner loaded in each session, without ``set_driving_cell``
     - ``flow/stages/abstract.tcl`` on the top's final database, with the bank's routed views
   * - ``filter_bank_slow.lib``, ``filter_bank_typical.lib``, ``filter_bank_fast.lib``
     - timing of the bank at the same corners, as the top was timed with it
     - as the bank's abstract
   * - ``home_agent.v``, ``filter_bank.v``
     - netlist of each level as routed, without taps and fillers
     - the flow's final stage
   * - ``home_agent_physical.v``, ``filter_bank_physical.v``
     - netlist of each level as routed, with taps, fillers and the VDD and VSS connections
     - ``flow/stages/views.tcl`` on each level's database
   * - ``home_agent_slow.spef``, ``home_agent_typical.spef``, ``home_agent_fast.spef``, and the same three of
       ``filter_bank``
     - parasitics of each level's own nets at sign-off's corners SS, TT and FF, one extraction in all three
     - the level's whole sign-off run
   * - ``home_agent_func.sdc``, ``home_agent_shift.sdc``, ``filter_bank_func.sdc``, ``filter_bank_shift.sdc``
     - constraints of each level in each mode as sign-off timed them at SS, in ps and fF, with the port budgets counted
       from a register's clock pin
     - the level's whole sign-off run, written in the libraries' units by ``flow/stages/views.tcl``
   * - ``home_agent_scan.def``, ``filter_bank_scan.def``
     - scan chains of each level as routed (section Test)
     - ``flow/stages/scan_def.tcl`` on each level's database, checked by ``scripts/check_scan_def.py``
   * - ``spare_cells.tsv``
     - every spare cell of both levels with its master, place, state (free or used) and pin nets (section Spare
       cells)
     - ``scripts/spare_map.py`` on each final DEF
   * - ``spare_clusters.tsv``
     - the spare kinds that each cluster of both levels has free and in use
     - ``scripts/spare_map.py`` on each final DEF
   * - ``manifest.tsv``
     - hash, purpose and origin of every file
     - ``make views``

The chip places ``home_agent`` alone. The bank's views serve hierarchical analysis of the top, and the top's GDS
already holds the banks.

The bank's abstract is the router's own (``write_abstract_lef -bloat_occupied_layers``, kept to the routing layers),
which obstructs M1 to M5 over the whole bank. That is all the top needs, and the top's floorplan was made with it. The
top's abstract is our own, because the router's obstructs every layer over the whole outline, the keep-out and the Pad
layer included. ``flow/home_agent/abstract.tcl`` writes it from the final database, taking the pins from the block's
terminals and the supply straps, and deciding each layer by what the layout holds on it:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Layer
     - What the layout holds
     - The abstract
   * - M1 to M7
     - the banks, the SRAMs and the band's cells, signal routes (M2 to M7), and the rails and straps of the grid
     - obstructed over the core outside the keep-out, and in the margin over the extent of what the layout holds there
   * - V1 to V7
     - vias
     - no obstruction, since every via lies under an obstructed metal layer
   * - M8
     - 26 VDD and 27 VSS horizontal straps, 1.6 um wide, and nothing else
     - the straps are the ``VDD`` and ``VSS`` pins, and the tracks between them are free
   * - V8
     - 2,049 arrays of 14 x 14 cuts, one where an M8 strap crosses an M9 strap of its rail
     - obstructed over each array, inside the crossing
   * - M9
     - 39 vertical straps a rail, 1.6 um wide, and nothing else
     - as M8
   * - V9, Pad
     - nothing
     - free

In the 2.16 um margin outside the core, M2 to M7 are obstructed on the west edge where the wires to the AXI4-Lite,
clock, reset and scan pins run (y = 210.4 to 259.7 um), and on the north edge, where the wires to the mesh pins and
the ends of the straps run. M1 has a 9 nm strip north of the core, where the last rail reaches
y = 266.499 um. The east and south margins are free on every layer. The straps of a rail lie 10 um apart, so between
the straps of one layer there are gaps of 1.6 um (VSS to VDD) and 5.2 um (VDD to VSS) in turn. V8 is obstructed because
neither of its metal layers is, so the chip could place its own V8 cuts beside the straps.

The chip can therefore route on M8 and M9 between the straps, land its feed vias from the Pad layer on the M9 pins at
the feed points of section Power, and use the keep-out on every layer. The 486 signal pins have the same shapes as in
the abstract of release 1.0, since the floorplan places them from the pin plan of that release (see Pins).

``make views`` checks both abstracts against their layouts' DEFs (``scripts/check_abstract.py``) before it copies
either into the folder. The check fails on any pin or obstruction of the top in the keep-out, any shape on the Pad
layer, and any pin, signal or supply, whose shapes or layers differ from the layout's. The layout's supply pins are
the bank's M5 terminals and the top's M8 and M9 straps. ``make test-check-abstract`` shows it failing on copies of the
top's abstract with an obstruction on Pad, a rectangle in the keep-out, a signal pin moved by 0.128 um, and the VDD
straps of M8 put on M7, and on a file that is missing. ``make views`` copies neither abstract unless it passes every
item, as both did in the runs of releases 1.3 and 1.4. In a development run on the 1.0 layout the new abstract passed
every item, and the 1.0 abstract failed four:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Item
     - 1.0 abstract
     - Why
   * - keep-out
     - FAIL
     - M1 to M9 and Pad obstructed over the whole outline, 10 shapes in the keep-out
   * - Pad
     - FAIL
     - one obstruction over the whole outline
   * - supply pins ``VDD`` and ``VSS``
     - FAIL, FAIL
     - nothing on M8, only the M9 straps
   * - outline, signal pins, and every item of the bank
     - pass
     -

These figures rest on the SRAMs' views, which hold a typical corner only, and are estimates:

- Every setup and hold slack of a path that crosses an SRAM, at both levels and both corners. Those paths are timed
  with the SRAMs' typical delays under a 10% derate.
- The Liberty views of both levels at SS and FF, which carry the SRAMs' typical timing on every path through them,
  their minimum periods included.
- The power of both levels, whose SRAM part is the typical Liberty's and the specification's figures, and with it the
  static drop of both levels.
- DRC and LVS of both levels, since the SRAMs are black boxes in the GDS and only their abstracts are checked.

Not run or estimated
--------------------

- Power is at the typical corner with activity from a simulation without cell delays, and no glitch power.
- Current density of the grid is not judged by sign-off, and we checked no electromigration.
- Insertion delays at the typical and fast corners come only from the Liberty views. Only the slow corner has a run
  figure.
- Sign-off's extraction for ASAP7 has one set of rules, so the three SPEF files of each level are one extraction and
  are the same file.
- ASAP7 has no antenna rules, so no antenna check ran.
- The cycle of the first request credit after ``rst_n`` is counted from the RTL, not measured.
- Capture (``scan_en`` low with ``test_mode`` high) is not a mode of its own in the constraints, and capture at speed
  was not timed. No ATPG was run, so there is no pattern count or fault coverage.
- The scan DEF gives the order of each chain and the tables its inversion at ``scan_out``, but nothing in the views
  gives the polarity at each flop. No ATPG tool has read the scan DEF files.
- The top's abstract was checked against its own layout only. No chip-level placement, route or DRC has read it.
