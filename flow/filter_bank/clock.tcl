# TREE
# The leaves aim at a slew of 45 ps at the registers rather than the 36.5 ps that the libraries' pace sets,
# which takes a level out of the tree and 17 ps off the registers' insertion at the slow corner. The slew
# stays under the 60 ps that the clock pins may have at the typical corner.
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30 -max_slew 45
attach_sram_clocks $srams
