# WIRES
# The trees run along the band on M4 to M7 and are estimated as M5 (19 ohm/um) rather than the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M5

# TREES
# The banks' clock pins are sinks whose timing views give their own insertion delay, so the clk tree
# reaches each bank that much earlier than the top's registers. axi_clk gets a tree of its own, which is
# balanced to the same insertion delay as the clk tree, so that paths between the two clocks see no more
# skew than paths within one.
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams
