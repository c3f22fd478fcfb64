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

# The banks tie their scan outputs low until the chains are stitched, so the top's scan_out[0] to [15],
# which the banks drive, have no timed path until then.
set expected_gaps {{scan_out\[[0-9]\]} {scan_out\[1[0-5]\]}}

# The top's own four chains, on scan_in[19:16] and scan_out[19:16]; scan_in[15:0] pass through the banks.
# Every axi_clk register stands on chain 19, so no chain mixes clocks. No chain may end on a reset
# synchronizer's stage, whose output would then reach a port.
set scan_chains {16 clk 17 clk 18 clk 19 axi_clk}
set scan_chain_tail_exclude {*_sync.stage*}

# Hold repair aims 10 ps past each check, as in the bank.
set hold_margin 10

# The platform's adjustment: a quarter of each layer's tracks is kept from the global routes.
set_global_routing_layer_adjustment M2-M7 0.25
