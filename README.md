# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
900 MHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

<img src="runs/signoff-3/home_agent.png" alt="Routed top level, signoff-3" width="480">

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), the map of the withdrawn 256x128 macros
to their replacements in [doc/memories.rst](doc/memories.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.0 is commit `f83d9d3` (tag `v1.0`). From a clean checkout of it with an empty `build/`, one
`make signoff THREADS=8 FLOW_THREADS=6` built both levels from RTL to GDS, ran the sign-off command `signoff` on each,
built the hand-off views and ran the project's own checks (run `signoff-3`). Both levels give SIGNOFF PASS, in the
whole runs and in the `signoff run --release` runs that followed on the same build, and every own check passes. The
pending list [signoff/pending](signoff/pending) is empty. The figures below come from that run; the run records are
in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 900 MHz (1.111 ns), 30 ps setup uncertainty | bank +135.7 ps, top +99.8 ps setup slack at sign-off; flat +106.2 ps | `signoff-3` |
| Hold, 8 ps uncertainty, SS and FF | no violation | bank +9.9 ps, top +9.4 ps (fast corner); flat +9.4 ps | `signoff-3` |
| AXI4-Lite clock | 450 MHz, synchronous | timed with the top; mean arrival of clk 478.5 ps and axi_clk 476.5 ps at the top's registers (SS) | `signoff-3` |
| Clock arrival at the banks | within 30 ps of the top's registers | banks' registers 477.7 ps, 0.8 ps before the top's (SS) | `signoff-3`, `make check-targets` |
| Scan shift | 100 MHz, every chain | 19 clk chains of 1,551 or 1,552 flops and one axi_clk chain of 73, all shifted through; 1,552 cycles a pattern | `signoff-3`, `make check-scan-shift` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles, also to the requester's own pair | bench `test=latency` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload` |
| SLVT share | at most 35% of cells | bank 1.1%, top 2.3% | `make check-targets` |
| Bank utilization | 54% of the routed bank | 54.4% | `signoff-3` |
| Die area | bank at most 18,900 um2, top at most 106,500 um2 | 18,892 and 106,424 um2 | `signoff-3` |
| Channels between banks | at most 12 um | 8.2 um | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty | `make check-targets` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.484% VDD, 0.492% VSS; top 2.229% VDD, 1.719% VSS | `signoff-3` |
| Power at the workload (TT) | reported | bank 43.34 mW, tile 188.0 mW | `signoff-3` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | `signoff-3` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 21,859, top 21,046 at synthesis (the top's counts for each core explain the rest, see the plan's Sizes) | `signoff-3` |

The SRAM views are typical only, so every slack that crosses an SRAM, and the power and drop, are estimates, with a
10% derate on the SRAMs' delays.

In progress, release 1.1: spare-cell clusters at both levels, the top's own abstract with the keep-out and the Pad
layer free, a scan DEF of each level, the map of spare cells among the views, the largest clock offset between `clk`
and `axi_clk`, and the banks' insertion delay read by the top's clock script. Both levels are laid out again with the
spare cells; the figures below stay those of release 1.0 until the release run.

Closed: the specification and its protocol models, the RTL of both levels, the bench with every run passing on the
RTL and on both levels' netlists, coverage (100% of lines and branches at both levels, two unreachable arms excluded
at the top) and mutants (bank 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20), constraints for both modes, both
levels routed with no router violation and an ECO stage, DRC and LVS clean, power and static drop at both levels,
flat timing in both modes at both corners, clock arrival at the banks, balanced scan chains, the scan shift,
four-state reset and gate-level core reset checks, the target checks, and the hand-off views (`make views`).

Open: nothing at sign-off. The design is not tested by ATPG, and its drop is static only. Known weaknesses that stay
in the design, and mutants that no test of the specification can catch, are listed in the plan.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the flow through
placement of the bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL,
the early sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. On a clean
clone with 8 threads it took 855 s (commit `a549e0c`): 545 s for sign-off's bench, coverage and mutants at both
levels, where the mutants run longest, 220 s for the early sign-off, and 90 s for the rest. Other targets:

| Target | What it does |
|---|---|
| `make place-filter_bank`, `make place-home_agent` | synthesis, floorplan, scan swap and placement of a level |
| `make bench` | every bench run on the RTL with the simulator, outside sign-off |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make gds-filter_bank`, `make gds-home_agent` | a level from its RTL to routed GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, the hand-off views, then the project's own checks |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views/` |
| `make check-gatesim-core-reset` | the core reset run on the top's netlists in the simulator, beside sign-off's |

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
| `tests/cases/` | inputs that the project's checks are seen to fail on, and the models' counterexamples |
| `runs/` | run table and records |
| `doc/` | specification, interface, partition, memory map and design review |
