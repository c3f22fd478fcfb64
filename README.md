# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
1.0 GHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

<img src="runs/signoff-8/home_agent.png" alt="Routed top level, signoff-8" width="480">

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), the map of the withdrawn 256x128 macros
to their replacements in [doc/memories.rst](doc/memories.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.5 is the block's 1.0 GHz speed grade: `clk` at 1.000 ns and `axi_clk` at 2.000 ns. It is a full new mask
set of stepping 0x03, with release 1.4's function in its RTL: an acknowledge of the current epoch for tracker entry 28
to 31 is logged as error 5 and left out of ACKS, and the ID register reads 0x53484103 (the interface's sections Snoops
and acknowledges, Error codes and Steppings). Software has no need to tell it from 1.4. For the new grade the top's
snoop egress reads the completion counts of every bank's candidate snoop ahead of the choice of bank, without adding a
cycle, the bank's port budgets split 970 ps as 600 ps to the top for inputs and 670 ps for outputs, the offset between
the `clk` and `axi_clk` pins is designed to at least 30 ps each way, and the bank's grid puts a strap pair over
every SRAM (the plan's sections 1.0 GHz grade, Clocking and Power).

From a clean checkout of commit `a070180` with an empty `build/`, one `make -j2 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record` built both
levels from RTL to GDS, ran the sign-off command `signoff` on `filter_bank` and `home_agent`, built and checked the
hand-off views, tested both ECO stages on the new top, and ran the project's own checks (run `signoff-8`). Sign-off
gave SIGNOFF PASS on both levels in the whole runs and in the release runs after them, with the bench equal to the specification's copy, and the own checks all passed.
Releases are named by their commits in [runs/releases.tsv](runs/releases.tsv), since tags are missing from some
checkouts. Later commits of the release change only documents and `runs/`. The pending list
[tb/pending](tb/pending) has no row. The figures below come from run `signoff-8` at commit
`a070180`, and the run records are in [runs/](runs/README.rst).

Release 1.4 remains the metal-only stepping of release 1.3 (commit `9b88b73`, run `signoff-6`) at 900 MHz, with ten
spare gates wired on 1.3's routed top, and is built from its own commit `85ecb3f` (run `signoff-7`), as release 1.2,
the metal-only stepping of release 1.1, is built from `7ca55bf`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz (1.000 ns), 30 ps setup uncertainty | bank +47.3 ps, top +104.0 ps setup slack at sign-off; flat +83.8 ps | `signoff-8` |
| Hold, 8 ps uncertainty, SS and FF | no violation (we aim for at least 10 ps at FF) | bank +13.8 ps, top +13.1 ps (fast corner); flat +14.2 ps, and +14.8 ps in shift mode | `signoff-8` |
| AXI4-Lite clock | 500 MHz, synchronous | timed with the top; mean arrival of clk 506.1 ps and axi_clk 506.7 ps at the top's registers (SS) | `signoff-8` |
| Offset between the `clk` and `axi_clk` pins | at least 30 ps each way, by design | the pins may stand 54 ps apart with axi_clk later and 52 ps with it earlier | `signoff-8`, `make check-clock-offset` |
| Clock arrival at the banks | within 30 ps of the top's registers | banks' registers 517.7 ps, 11.6 ps after the top's (SS) | `signoff-8`, `make check-targets` |
| Scan shift | 100 MHz, every chain | 19 clk chains of 1,558 or 1,559 flops and one axi_clk chain of 73, 20 of 20 shifted through; 1,559 cycles a pattern; a scan DEF of each level | `signoff-8`, `make check-scan-shift` |
| Hold buffers | the top at most 4,096; the bank below 2,956 | top 2,295, bank 1,261 | `signoff-8` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles, also to the requester's own pair | bench `test=latency`, `signoff-8` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency`, `signoff-8` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload`, `signoff-8` |
| SLVT share | at most 35% of cells | bank 12.3%, top 4.0% | `signoff-8`, `make check-targets` |
| Bank utilization | 54% of the routed bank | 53.8%, 53.7% without its spare cells | `signoff-8` |
| Die area | bank at most 18,900 um2, top at most 106,500 um2 | 18,892 and 106,424 um2, the outlines fixed at RTL freeze | floorplan |
| Channels between banks | at most 12 um | 8.2 um, fixed by the floorplan | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty in the layout and free on every layer of the abstract | `make check-targets`, `make views` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.285% VDD, 0.266% VSS; top 2.427% VDD, 1.834% VSS | `signoff-8` |
| Power at the workload (TT) | reported | bank 46.32 mW, tile 201.27 mW, of which the top's own 15.97 mW; parts in the integration notes | `signoff-8` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | `signoff-8` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 21,922, top 21,610 at synthesis (the top's counts for each core explain the rest, see the plan's Sizes); placed bank 25,949, top 27,251 | `signoff-8` |
| Spare cells | about 0.5% of each level, for metal-only fixes | bank 140 in 14 clusters (0.54% of 25,949), top 150 in 15 clusters (0.55% of 27,251), all free | `signoff-8`, `make views` |
| ID register | tells the steppings apart | 0x53484103 on the RTL and the top's final netlist; a netlist with read data bits 1 and 2 swapped reads 0x53484105 and fails | bench, `make check-gatesim-registers` |
| Acknowledge past the tracker | error 5, left out of ACKS, from stepping 0x03 | the bench's `test=ack_entry` (also run within `test=axi`) on the RTL and both levels' netlists: passes | `signoff-8` |
| Masks | a full new set | every layer new; a metal-only ECO on this release changes M2, V1, V2 and M3 (4 of 49 layers) | `make mask-list` |

The SRAM views are typical only, so every slack that crosses an SRAM, and the power and drop, are estimates, with a
10% derate on the SRAMs' delays.

Closed: the specification and its protocol models, the RTL of both levels with release 1.4's function and the
per-bank completion-count reads, the bench from the specification's copy, coverage (100% of lines and branches at both levels, two unreachable arms of `top_replay_slot` excluded with their reasons) and mutants
(bank 28 of 30 caught, top 29 of 30), constraints for both modes at the 1.0 GHz grade with the bank's port budgets and the flow's clock
offset uncertainty, both levels routed with spare cells and the bank's new grid, scan chains ordered by clock leaf,
hold repaired to its new aims only where it misses, DRC and LVS, power and static drop at both levels, flat timing in
both modes at both corners, the clock offset against its 30 ps minimum, clock arrival at the banks, balanced scan
chains, the scan shift, four-state reset, gate-level core reset and register checks, the target checks, both ECO
stages with their test patches written from the top's netlist, bad patches and mask list, and the hand-off views with
their abstract and scan DEF checks (`make views`).

Open: no target of the specification and no check of sign-off or of the project's own. In run `signoff-8` the project's gate-level core reset and register checks and `make bench` ran the bench at the locked bench's default period, 1.111 ns; they simulate without delays, so only the time scale differed from the grade, and sign-off's own bench and gate-level runs used 1.000 ns. Since the release the Makefile passes the grade's 1.000 ns (`BENCH_PERIOD_NS`), and on run `signoff-8`'s build those checks, the register check's failing case and all 20 runs of `make bench` pass at that period. Sign-off's RTL check of the bank rests one of its 16,579 compare points (`snoop_exempt`) on random simulation rather than a proof, as it rested two in release 1.3. The top's static drop, 2.427% of VDD, leaves 0.073% of its 2.5% share. The design is not tested by ATPG, and its drop is static only. No chip-level tool has read
the abstract or the scan DEF files. Power in shift mode is not reported. The spare gates are untested, since their
outputs are open. The ECO stages' test cases in `tests/cases/eco_*.eco` follow the top's netlist and must be written
again (`make eco-cases`) with each new top. Known weaknesses that stay in the design, and mutants that no test of the
specification can catch, are listed in the plan.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the flow through
placement of the bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL,
the early sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. The steps
go in two lanes side by side with half of the threads each, and their logs are printed in order at the end (also in
`build/check/`). On a clean clone with 8 threads and an empty `HOME` it gave "12 passed, 0 failed" in 694 s.
Other targets:

| Target | What it does |
|---|---|
| `make place-filter_bank`, `make place-home_agent` | synthesis, floorplan, scan swap and placement of a level |
| `make bench` | every bench run on the RTL with the simulator, outside sign-off |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make gds-filter_bank`, `make gds-home_agent` | each level from its RTL to routed GDS |
| `make eco-cases` | writes the ECO stages' test patches and bad patches in `tests/cases/eco_*.eco` from the routed top's netlist and DEF, which must be run again with every new top |
| `make test-metal-eco` | the metal-only ECO stage on the routed top: a test patch that leaves the function as it is, then each of its four bad patches in `tests/cases/`, on which the stage must stop and name the fault |
| `make test-spare-eco` | the functional ECO stage on the routed top: its own test patch, a spare buffer and inverter in series over a new net that leave the function as it is, then each of its five bad patches |
| `make mask-list` | the GDS layers that differ between the top and the metal-only stage's test patch on it, which a metal-only ECO on this release touches |
| `make check-gatesim-registers` | the bench's register test, the ID included, on both levels' final netlists in the simulator |
| `make picture-eco` | the ECO stage's test patch on the top, with its nets highlighted |
| `make signoff` | both levels from their RTL to GDS, the sign-off command on `filter_bank` and then on `home_agent`, then the hand-off views beside both ECO stages' tests and the project's own checks: scan shift, four-state reset, flat timing, clock offset, targets, gate-level core reset and register tests, and the mask list (`make -j2` runs the views and the checks side by side) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, scan DEF) and the spare-cell map in `build/views/`, after the abstract and scan DEF checks |
| `make check-clock-offset` | the largest offset between the `clk` and `axi_clk` pins each way, which may not be under 30 ps, shown by flat timing with `axi_clk` moved by it and by exactly 30 ps each way |
| `make check-gatesim-core-reset` | the core reset run on the top's netlists in the simulator, beside sign-off's |
| `make test-views`, `make test-check-abstract`, `make test-check-scan-def` | the views' checks failing on bad inputs, on a routed build, outside CI |

Required tools: the sign-off command `signoff`, which is the project's sign-off (only its SIGNOFF PASS counts); the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst); Verilator; OpenROAD for pictures;
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, its reference model, and the pending list `tb/pending` |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Tcl library and per-block layout scripts |
| `tools/` | tool-specific make include, synthesis script and notes |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tests/cases/` | inputs that the project's checks are seen to fail on, the ECO stages' test and bad patches written from the top's netlist, and the models' counterexamples |
| `runs/` | run table and records |
| `doc/` | specification, interface, partition, memory map and design review |
