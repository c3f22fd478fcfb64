# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
900 MHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

![Routed top level, route-2](runs/route-2/home_agent.png)

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the map of the withdrawn 256x128 macros to their replacements in [doc/memories.rst](doc/memories.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are routed to GDS at full size, and the RTL is frozen (commit `244d3af`). The bank, `filter_bank`, gives
SIGNOFF PASS on its own. The top, `home_agent`, is not signed off: its open items are in
[signoff/pending](signoff/pending), the list that `signoff` reads. The figures below come from commit `01d2c6b` and
the runs named; the run records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 900 MHz (1.111 ns), 30 ps setup uncertainty | bank +94.7 ps, top +127.5 ps setup slack at sign-off | bank `signoff`, top `route-2` |
| Hold, 8 ps uncertainty, SS and FF | no violation | bank +7.1 ps, top +8.2 ps (fast corner) | bank `signoff`, top `route-2` |
| AXI4-Lite clock | 450 MHz, synchronous | timed with the top; trees at 420.6 and 423.7 ps (SS) | `route-2` |
| Scan shift | 100 MHz, every chain | bank 4 x 1,273 flops, top 20 chains, all shifted through | `make check-scan-shift` |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles | bench `test=latency` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload` |
| SLVT share | at most 35% of cells | bank 0.4%, top 1.0% | `make check-targets` |
| Bank utilization | 54% of the routed bank | 53.7% | bank `signoff` |
| Channels between banks | at most 12 um | 8.2 um | `make check-targets` |
| Keep-out | 30 x 30 um at the south-east corner | empty | `make check-targets` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.492%; top not measured (pending) | bank `signoff` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | bank `signoff`, top `signoff-1` |
| Macros | 38, no 256x128 | 38, none in any netlist, DEF or GDS | `make check-targets` |
| Cells | bank about 22,000, top about 14,000 | bank 22,002, top 18,570 at synthesis; 26,348 placed in the routed bank | `trial-2`, bank `signoff` |

The SRAM views are typical only, so every slack that crosses an SRAM is an estimate, with a 10% derate.

Closed: the specification and its protocol models, the RTL of both levels (frozen), the bench with every run passing
on the RTL, coverage (bank 100% of lines and branches, top 99.8% and 99.6%), mutants (bank 27 of 30 and 19 of 20, top
27 of 30 and 20 of 20), constraints for both modes, both levels routed with no router violation, DRC and LVS clean at both levels, the bank's
whole sign-off, the scan shift and four-state reset checks at both levels, and the target checks on the bank. Open, each with its figure in the pending
list: the top's netlist simulation of the core reset run, the top's drop (the sign-off command can't apply the locked
macro power of a macro that sits inside the banks), flat timing in shift mode and on the latest
layouts, the banks' clock arrival against the top's registers, and the locked planned sizes, which are twice the
requirements' estimates.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench, coverage and mutants on the RTL through sign-off at both levels, the flow through
placement of the bank with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL,
the early sign-off of both placed levels, and the tests that the project's own checks fail on bad inputs. Other
targets:

| Target | What it does |
|---|---|
| `make place-filter_bank`, `make place-home_agent` | synthesis, floorplan, scan swap and placement of a level |
| `make bench` | every bench run on the RTL with the simulator, outside sign-off |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make gds-filter_bank`, `make gds-home_agent` | a level from its RTL to routed GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |

Required tools: the sign-off command `signoff`, which is the project's sign-off; the synthesis, place-and-route,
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
