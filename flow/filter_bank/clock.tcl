# WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M3 to M5, so it is estimated as M5
# (19 ohm/um), which keeps the tree's insertion delay and buffer count close to what routing gives.
set_wire_rc -clock -layer M5

# TREE
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams
