# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
900 MHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

<img src="runs/signoff-7/home_agent.png" alt="Routed top level with the ECO, signoff-7" width="480">

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), the map of the withdrawn 256x128 macros
to their replacements in [doc/memories.rst](doc/memories.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.4 is the block's third stepping, revision 0x03. An acknowledge of the current epoch for a tracker entry past
a bank's 28 (entry 28 to 31) is now logged as error 5 and left out of ACKS, and the ID register reads 0x53484103 (the
interface's sections Snoops and acknowledges, Error codes and Steppings). It is a functional metal-only ECO on release
1.3's routed top: ten spare gates of clusters 2 and 8 are wired in on M2 to M4, every cell keeps its master and place,
and only M2 to M6 and V1 to V5 change (integration notes, section Steppings). Release 1.3's RTL, bench and flow are
unchanged, so `make` still rebuilds 1.3 at both levels bit for bit. The RTL and bench changes are patches in
[eco/ack_entry_error](eco/ack_entry_error), applied to a copy under `build/eco`, the netlist patch is
`eco/ack_entry_error/spares.eco`, and the ECO has its own sign-off configuration,
[signoff/home_agent_eco.toml](signoff/home_agent_eco.toml), with a `[frozen]` table against 1.3's top (the plan,
section Metal-only ECO).

From a clean checkout of commit `85ecb3f` with an empty `build/`, one `make -j3 signoff THREADS=6 FLOW_THREADS=6
SIGNOFF_FLAGS=--record` built 1.3 at both levels from RTL to GDS, applied the ECO to 1.3's routed top, ran the
sign-off command `signoff` on `filter_bank`, `home_agent` (1.3) and `home_agent_eco` (1.4), built and checked the
hand-off views of the ECO'd top with 1.3's bank, tested both ECO stages, and ran the project's own checks on 1.3 and
on the ECO'd top (run `signoff-7`). All three give SIGNOFF PASS, with the bench equal to the specification's copy, in
the whole runs and in the `signoff run --release` runs that followed on the same build, and every own check passes.
The ECO's frozen check passes with no cell added, removed, resized or moved, and 28 nets routed again. The new
directed test fails on 1.3's RTL and on 1.3's final netlist and passes on 1.4's. The release is tagged `v1.4`;
releases are named by their commits in [runs/releases.tsv](runs/releases.tsv), since tags are missing from some
checkouts. Later commits of the release change only documents and `runs/`. The pending list
[signoff/pending](signoff/pending) is empty. The figures below come from run `signoff-7`, where the top's are the
ECO'd top's; the run records are in [runs/](runs/README.rst).

The ECO leaves the top's timing, power and drop as 1.3 had them, to within 1 ps and 0.01 mW, and the offset that the
chip may allow between the `clk` and `axi_clk` pins stays at 37 ps one way and 23 ps the other. Release 1.3 (commit
`9b88b73`, run `signoff-6`) cut the top's hold buffers from 8,192 to 1,117 by reordering the scan chains by clock
leaf, and 1.4 keeps them. Release 1.2 remains the metal-only stepping of release 1.1 and is built from its own commit
`7ca55bf`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 900 MHz (1.111 ns), 30 ps setup uncertainty | bank +122.1 ps, top +106.1 ps setup slack at sign-off; flat +113.9 ps | `signoff-7` |
| Hold, 8 ps uncertainty, SS and FF | no violation | bank +7.1 ps, top +9.3 ps (fast corner); flat +9.3 ps, and +11.0 ps in shift mode | `signoff-7` |
| AXI4-Lite clock | 450 MHz, synchronous | timed with the top; mean arrival of clk 438.8 ps and axi_clk 429.5 ps at the top's registers (SS); the pins may stand up to 37 ps apart with axi_clk later and 23 ps with it earlier | `signoff-7`, `make check-clock-offset` |
| Clock arrival at the banks | within 30 ps of the top's registers | banks' registers 449.2 ps, 10.4 ps after the top's (SS) | `signoff-7`, `make check-targets` |
| Scan shift | 100 MHz, every chain | 19 clk chains of 1,558 or 1,559 flops and one axi_clk chain of 73, all shifted through; 1,559 cycles a pattern; a scan DEF of each level | `signoff-7`, `make check-scan-shift` |
| Hold buffers | the top at most 4,096, half of 1.1's; the bank below 1.1's 2,956 | top 1,117, bank 918 (the ECO adds none) | `signoff-7` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles, also to the requester's own pair | bench `test=latency` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload` |
| SLVT share | at most 35% of cells | bank 0.7%, top 4.6% | `signoff-7`, `make check-targets` |
| Bank utilization | 54% of the routed bank | 53.4%, 53.3% without its spare cells | `signoff-7` |
| Die area | bank at most 18,900 um2, top at most 106,500 um2 | 18,892 and 106,424 um2 | `signoff-7` |
| Channels between banks | at most 12 um | 8.2 um | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty in the layout and free on every layer of the abstract | `make check-targets`, `make views` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.484% VDD, 0.492% VSS; top 2.229% VDD, 1.719% VSS | `signoff-7` |
| Power at the workload (TT) | reported | bank 43.35 mW, tile 187.9 mW, of which the top's own 14.5 mW; parts in the integration notes | `signoff-7` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | `signoff-7` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 21,859, top 21,075 at synthesis (21,079 for the patched RTL; the top's counts for each core explain the rest, see the plan's Sizes); placed bank 24,750, top 25,757, the ECO adding none | `signoff-7` |
| Spare cells | about 0.5% of each level, for metal-only fixes | bank 140 in 14 clusters (0.57% of 24,750), all free; top 150 in 15 clusters (0.58% of 25,757), of which the ECO uses 10 gates in clusters 2 and 8 | `signoff-7`, `make views` |
| ID register | tells the steppings apart | 0x53484103 on the patched RTL and the ECO'd top's netlist (1.3: 0x53484102); a netlist with read data bits 1 and 2 swapped reads 0x53484105 and fails | bench, `make check-eco` |
| Acknowledge past the tracker | error 5, left out of ACKS, from stepping 0x03 | the bench's `test=ack_entry` (also run within `test=axi`) passes on the patched RTL and on the ECO'd netlist, and fails on 1.3's RTL and final netlist | `signoff-7` |
| Masks | 1.3's base layers, new metal only | M2 to M6 and V1 to V5 new; every front-end layer, V0, M1 and M7 up as in 1.3 | `make check-eco` |

The SRAM views are typical only, so every slack that crosses an SRAM, and the power and drop, are estimates, with a
10% derate on the SRAMs' delays.

Closed: the specification and its protocol models, the RTL of both levels, the bench with every run passing on the
RTL and on both levels' netlists, coverage (100% of lines and branches at both levels, two unreachable arms excluded
at the top) and mutants (bank 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20), constraints for both modes, both
levels routed with spare cells, no router violation and an ECO stage, scan chains ordered by clock leaf, hold
repaired only where it misses, DRC and LVS clean, power and static drop at both levels, flat timing in both modes at
both corners, the clock offset, clock arrival at the banks, balanced scan chains, the scan shift, four-state reset,
gate-level core reset and register checks, the target checks, the metal-only ECO stage with its test patch, bad
patches and mask list, the hand-off views with their abstract and scan DEF checks (`make views`), and release 1.4's
functional ECO: its specification, patches, directed test, netlist patch on spare gates, frozen check, equivalence to
the patched RTL, sign-off and own checks on the ECO'd top.

Open: nothing at sign-off. The design is not tested by ATPG, and its drop is static only. No chip-level tool has read
the abstract or the scan DEF files. Power in shift mode is not reported. The spare gates that the ECO left free are
still untested, since their outputs are open, and the inverter `_24244_` that the ECO took off its net stays in the
layout with its input connected. Known weaknesses that stay in the design, and
mutants that no test of the specification can catch, are listed in the plan.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the ECO's patches
applied to a copy and sign-off's lock, design and bench on the ECO's configuration, the flow through placement of the
bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL, the early
sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. On a clean clone of
commit `85ecb3f` with 8 threads and an empty `HOME` it gave "12 passed, 0 failed" in 1,084 s, beside that commit's
own checks of run `signoff-7` on the same machine: 539 s for sign-off's bench, coverage and mutants at both levels,
59 s for the ECO's bench, 261 s for the early sign-off, 129 s for the equivalence check's own test, and 96 s for the
rest. Other targets:

| Target | What it does |
|---|---|
| `make place-filter_bank`, `make place-home_agent` | synthesis, floorplan, scan swap and placement of a level |
| `make bench` | every bench run on the RTL with the simulator, outside sign-off |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make gds-filter_bank`, `make gds-home_agent` | each level from its RTL to routed GDS |
| `make test-metal-eco` | the metal-only ECO stage on the routed top: a test patch that leaves the function as it is, then each bad patch in `tests/cases/`, on which the stage must stop |
| `make eco-home_agent` | release 1.4: the patched copy of the RTL and bench, its synthesis, and the functional ECO on 1.3's routed top, to GDS |
| `make test-spare-eco` | the functional ECO stage on each bad patch in `tests/cases/` |
| `make check-eco` | the project's own checks on the ECO'd top: scan shift, four-state reset, flat timing, clock offset, targets, the gate-level register test and its failing case, and the mask list against 1.3 |
| `make check-eco-function` | sign-off's lock, design and bench on the ECO's configuration, as CI runs them |
| `make picture-eco-top` | the ECO's cells and nets over clusters 8 and 2 |
| `make mask-list` | the GDS layers that differ between the top and the ECO stage's test patch on it, which a metal-only ECO on this release touches |
| `make check-gatesim-registers` | the bench's register test on both levels' final netlists in the simulator |
| `make picture-eco` | the ECO stage's test patch on the top, with its nets highlighted |
| `make signoff` | 1.3 at both levels to GDS and the ECO on its top, the sign-off command on all three, the hand-off views, then the project's own checks on 1.3 and on the ECO'd top (`make -j3` runs the two tops side by side) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, scan DEF) and the spare-cell map in `build/views/`, after the abstract and scan DEF checks |
| `make check-clock-offset` | the largest offset between the `clk` and `axi_clk` pins, shown by flat timing with `axi_clk` moved each way |
| `make check-gatesim-core-reset` | the core reset run on the top's netlists in the simulator, beside sign-off's |
| `make test-views`, `make test-check-abstract`, `make test-check-scan-def` | the views' checks failing on bad inputs, on a routed build, outside CI |

Required tools: the sign-off command `signoff`, which is the project's sign-off (only its SIGNOFF PASS counts); the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst); Verilator; OpenROAD for pictures;
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and its reference model |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Tcl library and per-block layout scripts |
| `tools/` | tool-specific make include, synthesis script and notes |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the RTL and bench patches and the spare-cell netlist patch of each functional ECO |
| `tests/cases/` | inputs that the project's checks are seen to fail on, the ECO stage's test patch, and the models' counterexamples |
| `runs/` | run table and records |
| `doc/` | specification, interface, partition, memory map and design review |
