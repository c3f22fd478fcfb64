set_dont_use $flow_dont_use

# The bank's signals and clock route on M2 to M5. M5 also carries its power straps and pins, so the top
# crosses the bank on M6 and M7 only.
set_routing_layers -signal M2-M5 -clock M3-M5

# Cells take 30 to 35% of the room that rows leave between the SRAMs; placing them at 65% keeps the
# tracker's flops close to the compare and payload logic.
set placement_density 0.65

# Four chains of equal length on scan_in[3:0] and scan_out[3:0]. The bank has no synchronizer.
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set scan_chain_tail_exclude {}

# Hold repair aims at the 10 ps that sign-off must read, and the eco stage 1 ps past it. The eco stage times the
# routed layout on sign-off's own extraction, with the port budgets counted from the register that sign-off
# takes, so that only the wires that it routes again stand between its figure and sign-off's.
set hold_margin 10
set eco_hold_margin 11

# The platform's adjustment: a quarter of each layer's tracks is kept from the global routes.
set_global_routing_layer_adjustment M2-M5 0.25

# Spare cells for metal-only fixes: 14 clusters of ten, about 0.5% of the routed bank's 27,000 cells, on an
# even lattice over the rows.
set spare_clusters 14
set spare_spread even
set spare_clock clk
