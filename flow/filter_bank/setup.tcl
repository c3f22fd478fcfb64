set_dont_use $flow_dont_use

# The bank's signals and clock route on M2 to M5. M5 also carries its power straps and pins, so the top
# crosses the bank on M6 and M7 only.
set_routing_layers -signal M2-M5 -clock M3-M5

# Cells take 30 to 35% of the room that rows leave between the SRAMs; placing them at 65% keeps the
# tracker's flops close to the compare and payload logic.
set placement_density 0.65
