# TREE
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams
