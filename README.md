# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
1.0 GHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

<img src="runs/signoff-9/home_agent.png" alt="Routed top level, signoff-9" width="480">

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), the map of the withdrawn 256x128 macros
to their replacements in [doc/memories.rst](doc/memories.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.6 is a layout release of the 1.0 GHz grade (`clk` at 1.000 ns, `axi_clk` at 2.000 ns) on release 1.5's
design: the same RTL, bench, constraints, outlines, macro places, pins and spare clusters, and the function and ID of
stepping 0x03 (0x53484103), as a full new mask set (the interface's section Steppings). The top's `clk` tree now
serves the top's registers alone, and a trunk of its own carries the clock to the banks, with the top's registers
balanced to the latest bank's rather than to the banks' latest SRAM pin. Hold is repaired on sign-off's own extraction,
with the port budgets' reference taken as sign-off takes it, to 10 ps aims and with the kit's delay cells. The bank's
clock leaves aim at a 45 ps slew, and the top's M6 straps are centred on the banks' mid-height (the plan's section
Clock trees, hold repair and the top's grid).

From a clean checkout of commit `d3d382b` with an empty `build/`, one `make -j2 signoff THREADS=6 FLOW_THREADS=6 SIGNOFF_FLAGS=--record` built both
levels from RTL to GDS, ran the sign-off command `signoff` on `filter_bank` and `home_agent`, built and checked the
hand-off views, tested both ECO stages on the new top, and ran the project's own checks (run `signoff-9`). Sign-off
gave SIGNOFF PASS on both levels in the whole runs and in the release runs after them, with the bench equal to the
specification's copy, and the own checks all passed. Releases are named by their commits in
[runs/releases.tsv](runs/releases.tsv), since tags are missing from some checkouts. Commits after `d3d382b` add the
clock reports of the run record (`scripts/clock_tree_paths.tcl`, `scripts/clock_picture.tcl` and the target
`make picture-clock` in `flow.mk`), write the ECO test cases' first lines again with the release top's netlist hash,
and change documents and `runs/`; none of them changes a layout. The pending list
[tb/pending](tb/pending) has no row. The figures below come from run `signoff-9` at commit `d3d382b`, and the run
records are in [runs/](runs/README.rst).

Release 1.5 (commit `a070180`, run `signoff-8`) stays buildable from its commit. Of its later commits, `8f3212a`
changed the Makefile, which since then passes the grade's 1.000 ns to `make bench` and the gate-level core reset and
register checks, besides the README and the plan; the others changed documents and `runs/` alone. Release 1.6 builds with that
Makefile. Release 1.4 remains the metal-only stepping of release 1.3 at 900 MHz,
built from its own commit `85ecb3f` (run `signoff-7`), as release 1.2, the metal-only stepping of release 1.1, is
built from `7ca55bf`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz (1.000 ns), 30 ps setup uncertainty | bank +80.9 ps, top +101.0 ps setup slack at sign-off; flat +80.9 ps | `signoff-9` |
| Hold, 8 ps uncertainty, SS and FF | no violation (we aim for at least 10 ps at FF) | bank +11.1 ps, top +11.5 ps (fast corner); flat +11.1 ps, and +11.7 ps in shift mode | `signoff-9` |
| AXI4-Lite clock | 500 MHz, synchronous | timed with the top; mean arrival of clk 418.8 ps and axi_clk 411.7 ps at the top's registers (SS, flat) | `signoff-9` |
| Offset between the `clk` and `axi_clk` pins | at least 30 ps each way, by design | the pins may stand 59 ps apart with axi_clk later and 51 ps with it earlier | `signoff-9`, `make check-clock-offset` |
| Clock arrival at the banks | within 30 ps of the top's registers | banks' registers 430.3 ps, 11.5 ps after the top's (SS) | `signoff-9`, `make check-targets` |
| Scan shift | 100 MHz, every chain | 19 clk chains of 1,558 or 1,559 flops and one axi_clk chain of 73, 20 of 20 shifted through; 1,559 cycles a pattern; a scan DEF of each level | `signoff-9`, `make check-scan-shift` |
| Hold buffers | the top at most 4,096; the bank below 2,956 | top 789 (15 of them between clk and axi_clk), bank 429 | `signoff-9` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles, also to the requester's own pair | bench `test=latency`, `signoff-9` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency`, `signoff-9` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload`, `signoff-9` |
| SLVT share | at most 35% of cells | bank 13.2%, top 7.2% | `signoff-9`, `make check-targets` |
| Bank utilization | 54% of the routed bank | 53.5% | `signoff-9` |
| Die area | bank at most 18,900 um2, top at most 106,500 um2 | 18,892 and 106,424 um2, the outlines fixed at RTL freeze | floorplan |
| Channels between banks | at most 12 um | 8.2 um, fixed by the floorplan | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty in the layout and free on every layer of the abstract | `make check-targets`, `make views` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.285% VDD, 0.266% VSS; top 1.537% VDD, 1.704% VSS | `signoff-9` |
| Power at the workload (TT) | reported | bank 46.25 mW, tile 200.51 mW, of which the top's own 15.50 mW; parts in the integration notes | `signoff-9` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | `signoff-9` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 21,922, top 21,610 at synthesis (the top's counts for each core explain the rest, see the plan's Sizes); placed bank 25,241, top 25,592 | `signoff-9` |
| Spare cells | about 0.5% of each level, for metal-only fixes | bank 140 in 14 clusters (0.55% of 25,241), top 150 in 15 clusters (0.59% of 25,592), all free | `signoff-9`, `make views` |
| ID register | tells the steppings apart | 0x53484103 on the RTL and the top's final netlist; a netlist with read data bits 1 and 2 swapped reads 0x53484105 and fails | bench, `make check-gatesim-registers` |
| Acknowledge past the tracker | error 5, left out of ACKS, from stepping 0x03 | the bench's `test=ack_entry` (also run within `test=axi`) on the RTL and both levels' netlists: passes | `signoff-9` |
| Masks | a full new set | every layer new; a metal-only ECO on this release changes M2, V1, V2 and M3 (4 of 49 layers) | `make mask-list` |

Release 1.6's own aims, against run `signoff-8` (release 1.5):

| Aim | Release 1.5 | Release 1.6 |
|---|---|---|
| Mean `clk` arrival at SS in flat timing, top's / banks' registers, at most 450 ps | 506.1 / 517.7 ps | 418.8 / 430.3 ps |
| Mean `axi_clk` arrival within 10 ps of `clk`'s (SS, flat) | 0.6 ps | 7.1 ps |
| Hold buffers at most 918 (bank) and 1,117 (top, besides those between the clocks) | 1,261 and 2,247 (+48) | 429 and 774 (+15) |
| The top's static drop at most 2.25% on each rail | 2.427% / 1.834% | 1.537% / 1.704% |
| Setup at SS no more than 10 ps under 1.5's (bank, top, flat) | +47.3, +104.0, +83.8 ps | +80.9, +101.0, +80.9 ps |
| CI under 20 minutes | 1,148 to 1,232 s | 707 and 731 s |

The SRAM views are typical only, so every slack that crosses an SRAM, and the power and drop, are estimates, with a
10% derate on the SRAMs' delays.

Closed: the specification and its protocol models, the RTL of both levels with release 1.4's function and the
per-bank completion-count reads, the bench from the specification's copy, coverage (100% of lines and branches at both levels, two unreachable arms of `top_replay_slot` excluded with their reasons) and mutants
(bank 28 of 30 caught, top 29 of 30), constraints for both modes at the 1.0 GHz grade with the bank's port budgets and the flow's clock
offset uncertainty, both levels routed with spare cells, the bank's grid and the top's centred M6 straps, the top's
clock trunk and balance, scan chains ordered by clock leaf, hold repaired on sign-off's extraction only where it
misses, DRC and LVS, power and static drop at both levels, flat timing in both modes at both corners, the clock offset
against its 30 ps minimum, clock arrival at the banks, balanced scan chains, the scan shift, four-state reset,
gate-level core reset and register checks at 1.000 ns, the target checks, both ECO stages with their test patches
written from the top's netlist, bad patches and mask list, and the hand-off views with their abstract and scan DEF
checks (`make views`).

Open: no target of the specification and no check of sign-off or of the project's own. The targets check holds the
banks' and `axi_clk`'s arrival to 30 ps of `clk`'s, so the 10 ps wanted between `axi_clk` and `clk` is read from its
note, and the 10 ps hold aim at FF from the reports. The top's drop gain rests on how sign-off feeds a bank's current
into its pins. The trunk's second hop carries 325 um of wire and reaches a 178 ps slew at SS at the last stop, since
the router did not keep a double-width rule on it. Sign-off's RTL check of the bank rests one of its 16,579 compare
points (`snoop_exempt`) on random simulation rather than a proof, as in release 1.5. The design is not tested by ATPG,
and its drop is static only. No chip-level tool has read the abstract or the scan DEF files. Power in shift mode is
not reported. The spare gates are untested, since their outputs are open. The ECO stages' test cases in
`tests/cases/eco_*.eco` follow the top's netlist and must be written again (`make eco-cases`) with each new top.
Known weaknesses that stay in the design, and mutants that no test of the specification can catch, are listed in the
plan.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the flow through
placement of the bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL,
the early sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. The steps
go in two lanes side by side with half of the threads each, and their logs are printed in order at the end (also in
`build/check/`). On a clean clone with 8 threads and an empty `HOME` it gave "12 passed, 0 failed" in 731 s on commit
`e68da36`, with a release build running beside it, and in 707 s on commit `210f09c`.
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
| `make picture-clock` | the top's `clk` tree over its routed layout, the trunk to the banks and the delay chains highlighted |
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
