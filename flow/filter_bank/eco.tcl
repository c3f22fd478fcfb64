# REPAIR
# Only ends that miss the hold margin get buffers. Without -hold_missed_only, hold repair on the routed bank
# also padded ends that meet it, and put in 755 buffers for 4 ends that missed by under 1 ps. No cell that
# repair leaves as it is may move, so that the routed layout around it stays, and a resized cell keeps its
# footprint, since a wider one would push its neighbours aside.
eco_repair design repair_design
eco_repair setup repair_timing -setup -skip_cell_moves -match_cell_footprint
allow_delay_cells 1
eco_repair hold repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -match_cell_footprint
