source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/clock.tcl

open_stage {slow fast}
source $flow_block_dir/clock.tcl

# The port budgets count from the mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $flow_reports/cts_skew.txt
report_stage tree
report_checks -path_delay min -group_path_count 1000 -format end > $flow_reports/tree_hold_ends.txt

# REPAIR
# Setup first, with SLVT cells allowed, then hold at both corners. The margin covers the few picoseconds
# that flat timing across the hierarchy loses against the block alone.
allow_slvt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage
