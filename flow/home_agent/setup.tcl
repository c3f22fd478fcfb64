set_dont_use $flow_dont_use

# The top's signals route on M2 to M7 and cross the banks on M6 and M7. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit gives M8 and M9 no resistance, which the power grid's analysis needs: these are the values of
# its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The top's own cells take under a quarter of the band's 17,900 um2 of free rows; placing them at 65% keeps
# each interface's logic near its pins and macros.
set placement_density 0.65

# Chains 0 to 15 pass through the banks' chains, from scan_in[4b + k] into u_bank<b> scan_in[k] and out of its
# scan_out[k] as the RTL wires them, and then through a segment of the top's clk flops placed near that bank.
# The segment follows the bank so that the banks' scan inputs stay on the RTL's nets, which the equivalence
# checks compare. Chains 16 to 18 take the rest of the top's clk flops, so that all 19 clk chains differ by
# one flop at most. Every axi_clk register stands on chain 19, so no chain mixes clocks. No chain may end on
# a reset synchronizer's stage, whose output would then reach a port.
set scan_chains {
    0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 clk
    16 clk 17 clk 18 clk 19 axi_clk
}
set scan_chain_tail_exclude {*_sync.stage*}

# Hold repair aims at the 10 ps that sign-off must read, and the eco stage, which times on sign-off's own
# extraction as in the bank, 1.5 ps past it. Flat timing reads a bank's scan outputs into the top's chain
# segments 1 ps below the top's own timing on the bank's views (9.5 against 10.5 ps at FF in a development run).
set hold_margin 10
set eco_hold_margin 11.5

# The platform's adjustment: a quarter of each layer's tracks is kept from the global routes.
set_global_routing_layer_adjustment M2-M7 0.25

# Spare cells for metal-only fixes: 15 clusters of ten, about 0.5% of the routed top's cells, nearest where a
# trial placement puts the most logic.
set spare_clusters 15
set spare_spread dense
set spare_clock clk
