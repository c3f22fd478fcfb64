signoff-7: release 1.4, an acknowledge past the tracker logged as error 5 by a metal-only ECO on release 1.3
==============================================================================================================

This run makes release 1.4, the block's third stepping (revision 0x03). An acknowledge of the current epoch for tracker
entry 28 to 31 is now error 5 and left out of ACKS, and the ID register reads 0x53484103 (the interface's sections
Snoops and acknowledges, Error codes and Steppings). The change is a functional metal-only ECO on release 1.3's routed
top, in the structure that the plan's section Metal-only ECO gives: 1.3's RTL, bench and flow stay as they are, the
RTL and bench patches in ``eco/ack_entry_error`` are applied to a copy under ``build/eco``, the netlist patch
``eco/ack_entry_error/spares.eco`` is applied to 1.3's final database by ``flow/stages/spare_eco.tcl``, and the ECO has
its own sign-off configuration, ``signoff/home_agent_eco.toml``.

The run is one ``make -j3 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``85ecb3f`` with an empty ``build/``: release 1.3 at both levels from RTL to GDS, the ECO on its top, the sign-off
command on ``filter_bank``, ``home_agent`` and ``home_agent_eco``, the hand-off views of the ECO'd top with 1.3's bank,
both ECO stages' tests, and the project's own checks on 1.3 and on the ECO'd top. ``signoff run --release`` then ran
on all three configurations on the same build. The bench is the specification's copy, unchanged, which sign-off's
lock check holds, and the ECO's bench is that copy with ``bench.patch`` applied.

.. code-block:: text

   SIGNOFF PASS filter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_agent_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   release runs:
   SIGNOFF PASS filter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS home_agent_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` took 107 min and returned 0, with the two runs at the top side by side. The whole runs recorded their
figures (``--record``), which added the 21 rows of ``home_agent_eco`` to ``signoff.csv`` and left the other two
levels' rows as ``signoff-6`` wrote them; the release runs, side by side at 5 threads each, compared every figure with
the renewed file and passed.

Own checks of ``make signoff`` on the ECO'd top (``make check-eco``; those on 1.3 gave the lines of ``signoff-6``):

.. code-block:: text

   SCAN SHIFT PASS: 20 chains
   RESET X PASS: 11 control outputs known after every reset
   pass flat timing func slow: setup 113.9 ps, hold 27.4 ps, 0 drivers without parasitics
   pass flat timing func fast: setup 429.5 ps, hold 9.3 ps, 0 drivers without parasitics
   pass flat timing shift slow: setup 6387.4 ps, hold 30.6 ps, 0 drivers without parasitics
   pass flat timing shift fast: setup 6665.0 ps, hold 11.0 ps, 0 drivers without parasitics
   largest offset of axi_clk after clk: 37 ps, limited by hold from clk to axi_clk at fast
       (scan_in[19] to u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/SI, slack 37.447 ps)
   largest offset of axi_clk before clk: 23 ps, limited by hold from axi_clk to clk at fast
       (u_registers.clear_toggle$_DFFE_PP_/QN to u_counters.clear_seen$_DFF_P_/D, slack 23.654 ps)
   CLOCK OFFSET PASS: flat timing with axi_clk 37 ps after clk and 23 ps before it
   check_targets: home_agent meets its targets
   GATESIM REGISTERS PASS
   GATESIM REGISTERS FAIL: exit 0, last line: BENCH FAIL ID reads 53484105, expected 53484103
   the gate-level register check fails as it must on a netlist whose read data bits 1 and 2 are swapped
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)
   spare_eco stops as it must on tests/cases/eco_missing_cell.eco
   spare_eco stops as it must on tests/cases/eco_not_spare.eco
   spare_eco stops as it must on tests/cases/eco_missing_net.eco
   spare_eco stops as it must on tests/cases/eco_in_use.eco
   spare_eco stops as it must on tests/cases/eco_net_exists.eco
   spare map home_agent: 150 spare cells, 10 in use, and 30 tie cells

The metal-only stage of release 1.2 still stops on its four bad patches, and the views' abstract, scan DEF and Liberty
checks pass as in ``signoff-6``. CI (``.ci/run``) on a clean clone of ``85ecb3f`` with an empty ``HOME`` gave
"12 passed, 0 failed" in 1,084 s, its ECO step (the patches and the ECO's lock, design and bench) 59 s of it. Release 1.3's final DEF, GDS and netlists of both levels came
out byte for byte as in run ``signoff-6`` (hashes below), so ``make`` still rebuilds 1.3.

The patch
---------

Ten spare gates of clusters 8 and 2, the two nearest to the response ingress and the counters, carry the change. The
patch declares nine nets and moves pins of seventeen more (39 pin rows in seven groups). Its rows, with the base's net
names, are in ``eco/ack_entry_error/spares.eco``; in short:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Spare gate
     - Output net
     - Function
   * - ``spare_8_nand2``
     - ``eco_entry_high_n``
     - NAND of entry bits 4 and 3 (``_09515_``, ``_09576_``)
   * - ``spare_8_nor2``
     - ``eco_untracked``
     - entry 28 to 31: that and entry bit 2 (``_03940_`` is its inverse)
   * - ``spare_2_nand2``
     - ``eco_taken_untracked_n``
     - NAND of the response taken with the current epoch (``_09523_``) and ``eco_untracked``
   * - ``spare_2_oai21``
     - ``eco_response_error``
     - the old response error, or that response when it is not a GrantAck (``_09513_`` is the GrantAck decode)
   * - ``spare_2_inv``
     - ``eco_response_error_n``
     - its inverse, in place of ``_13390_`` at the error count (``_25656_``), the mux selects (``_25660_``,
       ``_25663_``) and flit bit 1 (``_25665_``)
   * - ``spare_2_ao22``
     - ``eco_error_code_2``
     - code bit 2 from the old response error, as an AND with one pair left tied low
   * - ``spare_2_nor2``
     - ``eco_error_code_1``
     - code bit 1 from the old response error
   * - ``spare_8_inv``
     - ``eco_response_opcode_1``
     - the opcode's bit 1 for flit bit 1, in place of the GrantAck decode
   * - ``spare_2_aoi21``
     - ``eco_ack_counted``
     - ACKS' event: not a GrantAck, and not taken past the tracker
   * - ``spare_8_aoi21``
     - ``_11977_``
     - ID bit 0: NAND of the read data term ``_11976_`` and ``_11924_``, low at offset 0x000 alone; takes the net from
       the inverter ``_24244_``, which keeps its input and drives nothing

Cluster 2 keeps its XOR2, buffer and both flops free, cluster 8 its XOR2, buffer, OAI21, AO22 and both flops, and the
other 13 clusters are untouched (``spare_clusters.tsv`` among the views).

Sign-off's frozen check against 1.3's final DEF, and its goals:

.. code-block:: text

   frozen: pass
     ports: pass 0 changes
     pins: pass 0 changes
     pin_order: pass 0 changes
     outline: pass 0 changes
     placement: pass 0 changes
     base_layers: pass 0 changes
     clock_tree: pass 0 changes
     layer/V0, V6, M7, V7, M8, V8, M9, V9, Pad: pass 0 changes each
   goals: pass
     cells_added: pass 0 (at most 0)
     cells_removed: pass 0 (at most 0)
     cells_resized: pass 0 (at most 0)
     cells_moved: pass 0 (at most 0)
     nets_rerouted: pass 28 (at most 28)

The 28 nets routed again are the patch's 26 and two neighbours that the detailed router moved (``_03266_`` and
``_13402_``). The changed layers and the mask list of ``make check-eco`` (1.3's GDS against 1.4's):

.. code-block:: text

   patch eco/ack_entry_error/spares.eco: 7 groups, 39 pins, 9 new nets, 26 nets routed again
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)

M1 has nine more shapes in 1.4, all inside M1 shapes of 1.3, so its XOR is empty and its mask is the same.

Equivalence
-----------

Sign-off proved the ECO'd layout equal to the patched RTL resynthesized (``equiv``, files.synth
``build/eco/synth.v``) and to the patched RTL itself (``rtl``), register by register. A first version of the patch
(a development run) took over the net of code bit 1, which also fed eight flit bits' mux selects, and left the ID's
bit 0 as 1.3 had it. Both checks failed on it and named the nine registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 492 s
           fail registers: 9 of 8494 registers' next states differ from the synthesised netlist:
           u_axi_slave.s_axi_rdata[0], u_counters.error_flit[20], u_counters.error_flit[22],
           u_counters.error_flit[23], u_counters.error_flit[25] and 4 more

The final patch moves only code bit 1's flop onto a spare's new net and adds the ID's gate. In this run:

.. code-block:: text

   equiv: pass (compared only with scan_en = 0)
     registers: pass 8494 of 8494 registers' next states proved equal to the synthesised netlist
     outputs: pass 205 of 205 outputs proved equal to the synthesised netlist
   rtl: pass (compared only with scan_en = 0)
     registers: pass 8494 of 8494 registers' next states proved equal to the RTL
     outputs: pass 205 of 205 outputs proved equal to the RTL

The new test on 1.3 and on 1.4
------------------------------

The bench patch adds the directed test ``test=ack_entry``: in mid-traffic it sends responses that copy a snoop that has
just left but name entry 28 to 31, one kind at a time (acknowledges alone and four together, reserved opcodes 2 and
3, a GrantAck, old-epoch acknowledges), reads ERROR_LOG and ERROR_COUNT over AXI4-Lite after each, and checks every
counter against the scoreboard at the end, over three CLEARs. Sign-off's design check allows at most 12 bench runs and
the list had 12, so the test also runs within ``test=axi``, after the register test's own checks.

On release 1.3's RTL with the bench patch alone (the bench outside sign-off, ``make bench``, development run), the new
test fails on the behaviour itself, before any ID check:

.. code-block:: text

   test=axi                 0.53 s  BENCH FAIL ID reads 53484102, expected 53484103
   test=ack_entry           0.22 s  BENCH FAIL ERROR_LOG after an acknowledge to entry 28 (flit 001e2000dacecc9c)
                                    reads 00000000, expected dacecc9c
   ERROR cycle 746: ERROR_LOG after an acknowledge to entry 28 (flit 001e2000dacecc9c) reads 00000000, expected dacecc9c
   ERROR cycle 754: ERROR_COUNT after an acknowledge to entry 28 reads 00000000, expected 00000001
   ERROR cycle 1106: ACKS after acknowledges past the tracker reads 00000067, expected 00000060

On release 1.3's final netlist, sign-off's gate-level simulation with the patched bench
(``signoff run signoff/home_agent_eco.toml --only gatesim -D layout=build/flow/home_agent``, development run on the
same 1.3 layout) fails in ``test=axi``, on the ID and on the new part:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 217 s
           fail final/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL ID reads 53484102, expected 53484103
   ERROR cycle 300: ID reads 53484102, expected 53484103
   ERROR cycle 4114: ERROR_LOG after an acknowledge to entry 28 (flit 001e0000dac17710) reads 00000000, expected dac17710
   ERROR cycle 4122: ERROR_COUNT after an acknowledge to entry 28 reads 00000000, expected 00000001
   ERROR cycle 4196: ERROR_LOG after a response with opcode 2 to entry 30 (flit 001f2000dad22256) reads aad22256,
       expected dac17710

In this run ``test=axi`` and the rest of the bench pass on the patched RTL, on the resynthesized netlist and on the
ECO'd top's final netlist (``bench`` and ``gatesim`` of ``home_agent_eco``, above). By hand, eight mutants of the new
condition in the patched RTL each failed the new test (development run): the ACKS exclusion dropped, code 5 for a
reserved opcode or a GrantAck, an old-epoch one logged or left out of STALE_ACKS, a reserved opcode still counted, and
the entry compare moved to 29 or to 31 only. Sign-off's own mutants passed at the ECO's configuration as well.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3, ``signoff-6``
     - 1.4, ``signoff-7``
   * - Top's setup slack, SS / TT / FF (ps)
     - +106.1 / +349.6 / +448.7
     - +106.1 / +349.7 / +447.9
   * - Top's hold slack, SS / TT / FF (ps)
     - +27.4 / +15.6 / +9.3
     - +27.4 / +15.6 / +9.3
   * - Flat timing, func: setup SS, hold SS, setup FF, hold FF (ps)
     - +113.9, +27.4, +429.5, +9.3
     - +113.9, +27.4, +429.5, +9.3
   * - Flat timing, shift: setup SS, hold SS, hold FF (ps)
     - +6,387.1, +30.6, +11.0
     - +6,387.4, +30.6, +11.0
   * - Clock offset, ``axi_clk`` after / before ``clk`` (ps; slack with the pins aligned)
     - 37 / 23 (37.445 / 23.898)
     - 37 / 23 (37.447 / 23.654)
   * - Tile's power at the workload, TT (mW)
     - 187.925
     - 187.925
   * - Top's wire length (um), vias
     - 295,079, 329,398
     - 295,450, 329,637
   * - Placed cells, hold buffers at the top
     - 25,757, 1,117
     - 25,757, 1,117
   * - Static drop, top, VDD / VSS
     - 2.229% / 1.719%
     - 2.229% / 1.719%
   * - Spare gates in use at the top
     - 0 of 120
     - 10 of 120 (clusters 2 and 8)

The new logic's worst paths, from the ECO stage's own report on the flow's extraction (``spare_eco_paths.txt``): at SS
setup, ``u_response_ingress.arrival_route[3]`` through the epoch and awaited logic, ``spare_2_oai21``, ``spare_2_inv``
and the mux selects to ``u_counters.error_flit[25]``, +188.7 ps; at FF hold, +42.5 ps through ``_00464_`` (the
opcode's bit 1). The top's worst paths at sign-off are the same paths as 1.3's.

Pictures
--------

``signoff-7/home_agent.png`` is the routed top of release 1.4. ``signoff-7/home_agent_ack_entry_error.png`` shows the
ECO's cells (clusters 8, left, and 2, right) and nets over the cells of the band around them (``make picture-eco-top``).
``signoff-7/excerpts.txt`` holds the sign-off reports' slack, frozen, goals, equivalence and gate-level items of the
three configurations, the ECO stage's summary and the hashes of the final DEF, GDS and netlists. ``signoff-7/mask_list.rst``
is the mask list against 1.3.

Hashes
------

Release 1.3's six files came out as run ``signoff-6`` lists them (``signoff-7/excerpts.txt`` repeats them). The ECO's:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco/home_agent/final.def``
     - ``0d4294a1a9e66a9dfd1f50167b7f96db8cf8a09e9fe9498a3ac011af042fcaa8``
   * - ``build/eco/home_agent/final.gds``
     - ``6a23aa8a36ff947f113a2116e4bc8c35c246689644e9612c169383995e822e1a``
   * - ``build/eco/home_agent/final.v``
     - ``28cf550b1e12eb99908f343233683ba0f82e2fe749935c6342bdfb5dfd6ca0d8``
   * - ``build/eco/synth.v``
     - ``65307d26ce83cdce03b5dc52cd670d0e548369be0bc7479286a3802cdbc41dbd``

A development build of the same ECO gave the same final DEF. The views' manifest says "commit 85ecb3f" with no local
changes: ``make signoff`` now records the commit line before its first sign-off run, whose ``--record`` rewrites
``runs/signoff.csv``.

Not run or open
---------------

- The new test ran with one seed in the bench outside sign-off; sign-off's gate-level runs used four starts each.
- An error 5 meeting a request error or a retry-list error in the same cycle, and a response past the tracker around
  a core reset, are not tested; the specification gives the order in which the log takes errors that meet.
- The spare gates that stay free are untested, since their outputs are open, and the inverter ``_24244_`` stays in
  the layout with its input on ``_11976_`` and its output open.
- No ATPG, static drop only, SRAM views typical only, as in 1.3.
