# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
1.0 GHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

<img src="runs/signoff-11/home_agent.png" alt="Routed top level, signoff-11" width="480">

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), the map of the withdrawn 256x128 macros
to their replacements in [doc/memories.rst](doc/memories.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.8 is stepping 0x04 (ID 0x53484104) with release 1.7's layout. Its design files are 1.7's, and built from
its own commit `f4ad12e` it gave 1.7's final DEF, GDS and netlist of both levels byte for byte and the same sign-off
figures (run `signoff-11`). It changes one sentence of the interface, section Waiting lists and Grants, so that it
states what the design does: an eviction is in flight from the lookup that starts it until its install has queued the
filter's words.

Release 1.7 (commit `d9687ed`, run `signoff-10`) is stepping 0x04 of the 1.0 GHz grade (`clk` at 1.000 ns, `axi_clk`
at 2.000 ns), a full new mask set of both levels. It mends three faults of the bank's victim tracker that traffic at release 1.6's ports
showed: ready installs and follow tokens are now taken in rotation over the entries, an eviction stops taking the
misses of its set once its install has queued its words, and a replayed waiter that moves makes the entry it joins its
set's queue, which new requests of the set then join behind it (the interface's sections Waiting lists and Grants and
Steppings, the design review's fifth table). The bench has a test for each fault that fails on release 1.6, and tests
for the mutants that the change first left alive. The constraints, outlines, macro places, pins, spare clusters, grid
and flow are release 1.6's.

From a clean checkout of commit `f4ad12e` with an empty `build/`, one `make -j2 signoff THREADS=6 FLOW_THREADS=6
SIGNOFF_FLAGS=--record` built both levels from RTL to GDS, ran the sign-off command `signoff` on `filter_bank` and
`home_agent`, built and checked the hand-off views, tested both ECO stages on the top, and ran the project's own
checks (run `signoff-11`). Sign-off gave SIGNOFF PASS on both levels in the whole runs and in the release runs after
them, and the own checks all passed. Releases are named by their commits in [runs/releases.tsv](runs/releases.tsv),
since tags are missing from some checkouts. Commits after `f4ad12e` change `runs/` and documents that describe the
release alone. The pending list [tb/pending](tb/pending) has no row. The figures below come from run `signoff-11` at
commit `f4ad12e`, which gave the same values as run `signoff-10` at `d9687ed`, and the run records are in
[runs/](runs/README.rst). The patches of the metal-only steppings 1.2 and 1.4, which this layout
doesn't need, are kept in `eco/` outside the build and CI, and run at their own commits `7ca55bf` and `85ecb3f`.

Release 1.6 (commit `d3d382b`, run `signoff-9`) and release 1.5 (commit `a070180`, run `signoff-8`) stay buildable
from their commits, with the function of stepping 0x03. Release 1.4 remains the metal-only stepping of release 1.3 at
900 MHz, built from its own commit `85ecb3f` (run `signoff-7`), as release 1.2, the metal-only stepping of release
1.1, is built from `7ca55bf`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz (1.000 ns), 30 ps setup uncertainty | bank +91.4 ps, top +83.8 ps setup slack at sign-off; flat +89.7 ps | `signoff-11` |
| Hold, 8 ps uncertainty, SS and FF | no violation (we aim for at least 10 ps at FF) | bank +11.1 ps, top +11.6 ps (fast corner); flat +11.1 ps, and +11.5 ps in shift mode | `signoff-11` |
| AXI4-Lite clock | 500 MHz, synchronous | timed with the top; mean arrival of clk 407.3 ps and axi_clk 398.3 ps at the top's registers (SS, flat) | `signoff-11` |
| Offset between the `clk` and `axi_clk` pins | at least 30 ps each way, by design | the pins may stand 56 ps apart with axi_clk later and 50 ps with it earlier | `signoff-11`, `make check-clock-offset` |
| Clock arrival at the banks | within 30 ps of the top's registers | banks' registers 417.2 ps, 9.9 ps after the top's (SS) | `signoff-11`, `make check-targets` |
| Scan shift | 100 MHz, every chain | 19 clk chains of 1,582 or 1,583 flops and one axi_clk chain of 73, 20 of 20 shifted through; 1,583 cycles a pattern; a scan DEF of each level | `signoff-11`, `make check-scan-shift` |
| Hold buffers | the top at most 4,096; the bank below 2,956 | top 779 (15 of them between clk and axi_clk), bank 363 | `signoff-11` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles, also to the requester's own pair | bench `test=latency`, `signoff-11` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency`, `signoff-11` |
| Ready install under back-to-back lookups | starts within 9 cycles | by design: after seven cycles held back an install takes a lookup slot (the plan's Pipeline); the bench's review run puts installs under back-to-back lookups but does not time them. Under load on one bank every entry's wait from its last acknowledge to its Grant is at most 365 cycles (release 1.6: 21,279) | `test=review`, `test=install_rotation`, `signoff-11` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload`, `signoff-11` |
| SLVT share | at most 35% of cells | bank 15.2%, top 2.6% | `signoff-11`, `make check-targets` |
| Bank utilization | 54% of the routed bank | 54.5%, within the 53 to 55% that the targets check holds, with the outline kept (53.5% in release 1.6; the tracker's change adds 110 registers) | `signoff-11`, `make check-targets` |
| Die area | bank at most 18,900 um2, top at most 106,500 um2 | 18,892 and 106,424 um2, the outlines fixed at RTL freeze | floorplan |
| Channels between banks | at most 12 um | 8.2 um, fixed by the floorplan | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty in the layout and free on every layer of the abstract | `make check-targets`, `make views` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.285% VDD, 0.266% VSS; top 1.542% VDD, 1.710% VSS | `signoff-11` |
| Power at the workload (TT) | reported | bank 46.42 mW, tile 201.33 mW, of which the top's own 15.66 mW; parts in the integration notes | `signoff-11` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | `signoff-11` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 23,219, top 21,820 at synthesis (the top's counts for each core explain the rest, see the plan's Sizes); placed bank 26,658, top 25,764 | `signoff-11` |
| Spare cells | about 0.5% of each level, for metal-only fixes | bank 140 in 14 clusters (0.53% of 26,658), top 150 in 15 clusters (0.58% of 25,764), all free | `signoff-11`, `make views` |
| ID register | tells the steppings apart | 0x53484104 on the RTL and the top's final netlist; a netlist with read data bits 1 and 2 swapped reads 0x53484102 and fails | bench, `make check-gatesim-registers` |
| Acknowledge past the tracker | error 5, left out of ACKS, from stepping 0x03 | the bench's `test=ack_entry` (also run within `test=axi`) on the RTL and both levels' netlists: passes | `signoff-11` |
| Masks | a full new set for stepping 0x04 | release 1.7's in every layer (the same GDS); a metal-only ECO on this release changes M2, V1, V2 and M3 (4 of 49 layers) | `signoff-11`, `make mask-list` |

Release 1.7's fixes, against release 1.6 (commit `3bbd095`) on the same bench:

| Fault | Release 1.6 | Release 1.7 |
|---|---|---|
| Longest wait from an entry's last acknowledge to its Grant, one loaded bank (`test=install_rotation`, bound 1,000) | 21,279 cycles | 365 cycles |
| Miss on a full set while the last eviction's GrantAck is held (`test=eviction_after_install`) | no snoop while it is held | Retry and SnpInv by cycle 7 |
| Later requests of its set granted before a moved waiter, ten rounds (`test=moved_waiter`, at most 2) | 20 | 2 |
| Longest Retry to Grant, 6 sets of each bank, 64 requests in flight (`test=moved_waiter_random`, bound 5,000) | 8,250 and 5,514 cycles in sign-off's two random runs, 30,371 in its own run | 2,700 and 3,697 cycles in sign-off's random runs |
| Mutants caught, bank / top (sign-off) | 28 and 29 of 30 | 28 of 30 each, control 19 and 20 of 20 |
| Setup at SS, bank / top / flat | +80.9 / +101.0 / +80.9 ps | +91.4 / +83.8 / +89.7 ps |
| Hold at FF, bank / top / flat | +11.1 / +11.5 / +11.1 ps | +11.1 / +11.6 / +11.1 ps |
| Placed cells and utilization, bank | 25,241, 53.5% | 26,658, 54.5% |
| CI on a clean clone, 8 threads | 707 s | 598 s, beside the release runs |

The SRAM views are typical only, so every slack that crosses an SRAM, and the power and drop, are estimates, with a
10% derate on the SRAMs' delays.

Closed: the specification and its protocol models, the RTL of both levels with stepping 0x04's tracker rules, the
project's bench with a test for each of the tracker's three faults, coverage (100% of lines and branches at both
levels, two unreachable arms of `top_replay_slot` excluded with their reasons) and mutants (28 of 30 caught at each
level, and 19 and 20 of 20 in control logic), constraints for both modes at the 1.0 GHz grade with the bank's port
budgets and the flow's clock offset uncertainty, both levels routed with spare cells, the bank's grid and the top's
centred M6 straps, the top's clock trunk and balance, scan chains ordered by clock leaf, hold repaired on sign-off's
extraction only where it misses, DRC and LVS, power and static drop at both levels, flat timing in both modes at both
corners, the clock offset against its 30 ps minimum, clock arrival at the banks, balanced scan chains, the scan
shift, four-state reset, gate-level core reset and register checks at 1.000 ns, the target checks, both ECO stages
with their test patches written again from the new top's netlist, bad patches and mask list, and the hand-off views
with their abstract and scan DEF checks (`make views`).

Open: no target of the specification and no check of sign-off or of the project's own. The 9-cycle bound of a ready
install under back-to-back lookups rests on the design and is not timed by the bench. The moved-waiter random test
holds 64 requests in flight; at 160 to 250 in flight its longest wait reached 4,100 to 5,800 cycles, a saturated
set's backlog in which no later request of the set passed the waiter, so its 5,000-cycle bound does not hold there.
The targets check holds the banks' and `axi_clk`'s arrival to 30 ps of `clk`'s, so the 10 ps wanted between
`axi_clk` and `clk` is read from its note, and the 10 ps hold aim at FF from the reports. The top's drop gain rests on
how sign-off feeds a bank's current into its pins. The trunk's second hop carries 326 um of wire and reaches a
185 ps slew at SS at its last stop, since the router did not keep a double-width rule on it (the clock report in
`runs/signoff-10/`). Sign-off's RTL check of the bank rests 3 of its
16,909 compare points (`snoop_exempt`, the tracker's `follow_entry[0]` and `rank[0][0]`) on 20,000 random cycles
rather than a proof. The design is not tested by ATPG, and its drop is static only. No chip-level tool has read the
abstract or the scan DEF files. Power in shift mode is not reported. The spare gates are untested, since their outputs
are open. The ECO stages' test cases in `tests/cases/eco_*.eco` follow the top's netlist and must be written again
(`make eco-cases`) with each new top. Known weaknesses that stay in the design, and mutants that no test of the
specification can catch, are listed in the plan.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the flow through
placement of the bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL,
the early sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. The steps
go in two lanes side by side with half of the threads each, and their logs are printed in order at the end (also in
`build/check/`). On a clean clone of commit `f4ad12e` with 8 threads and an empty `HOME` it gave "12 passed, 0 failed"
in 640 s, with the end of the release build and the bank's release run beside it.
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
| `eco/` | the patches and configurations of the metal-only steppings 1.2 and 1.4, kept outside the build and CI; they run at commits `7ca55bf` and `85ecb3f` |
| `runs/` | run table and records |
| `doc/` | specification, interface, partition, memory map and design review |
