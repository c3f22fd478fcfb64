# Soapstone-HA

Soapstone-HA is the snoop-filter home agent of one mesh stop of a 64-core server processor, built on ASAP7 at
900 MHz. It takes ReadShared and ReadUnique requests from the mesh, tracks in a filter which pairs of cores may hold
each line homed at the stop, and answers with Comp, or with Retry and a later Grant when other pairs must first be
snooped. A request that finds its set full evicts a tracked line by back-invalidating its sharers. The block is a top
level, `home_agent`, over four copies of one hardened partition, `filter_bank`, with 38 SRAM macros in all.

![Placed top level, trial-2](runs/trial-2/home_agent.png)

The specification is in [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers in
[doc/interface.rst](doc/interface.rst), the bank's contract with the top in [doc/partition.rst](doc/partition.rst),
the map of the withdrawn 256x128 macros to their replacements in [doc/memories.rst](doc/memories.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is placed at full size at both levels and is not signed off. Clock trees, routing, GDS and the sign-off
runs of the layout are still to come. The figures below come from commit `2fb2a03` and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 900 MHz (1.111 ns), 30 ps setup uncertainty | placed WNS +57.9 ps (bank), +5.9 ps (top), ideal clocks, estimate | `trial-2` |
| AXI4-Lite clock | 450 MHz, synchronous | timed with the top, in its WNS | `trial-2` |
| Scan shift | 100 MHz | not yet run | |
| Hold, 8 ps uncertainty, SS and FF | no violation | not yet repaired (clock tree not built) | |
| Request to Retry or first snoop | at most 9 cycles | 7 cycles | bench `test=latency` |
| Last acknowledge to Grant | at most 9 cycles | 8 cycles | bench `test=latency` |
| Throughput on hit traffic | at least 990 requests in 1,000 cycles | 1,000 | bench `test=workload` |
| SLVT share | at most 35% of cells | 0% (placed, before SLVT repair) | `trial-2` |
| Bank utilization | 54% of the routed bank | 50.9% placed | `trial-2` |
| Channels between banks | at most 12 um | 8.2 um | `trial-2` |
| Keep-out | 30 x 30 um at the south-east corner | empty | `trial-2` |
| Static IR drop | 3% per rail (0.5% bank, 2.5% top) | not yet run | |
| Macros | 38, no 256x128 | 38, none in any netlist or DEF | `trial-2` |
| Cells | bank about 22,000, top about 14,000 | bank 22,002, top 18,570 at synthesis | `trial-2` |

Closed: the specification and its protocol models, the RTL of both levels, the top-level bench with every run
passing on the RTL, constraints for both modes, synthesis, scan-flop swap, floorplans, power grids and placement of both
levels within 5% of the period. Open: everything in [signoff/pending](signoff/pending), which is the list that
`signoff` reads, and the clock trees, routing, hold repair, scan stitching, drop analysis and GDS.

## Using it

The test command, which CI runs:

    .ci/run

It runs `make check`: the bench on the RTL through sign-off at both levels, the flow through placement of the bank
with the floorplan and 256x128 checks, the equivalence proof of the placed bank against its RTL, and the early
sign-off of both placed levels. Other targets:

| Target | What it does |
|---|---|
| `make place-filter_bank`, `make place-home_agent` | synthesis, floorplan, scan swap and placement of a level |
| `make bench` | every bench run on the RTL with the simulator, outside sign-off |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the sign-off command on both levels |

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
