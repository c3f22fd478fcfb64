source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../lib/scan.tcl

open_stage {slow fast}
set hold_buffers_at_open [llength [hold_buffers]]
source $flow_block_dir/clock.tcl

# The port budgets count from the mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
constrain_on_parasitics {estimate_parasitics -placement}
report_clock_skew > $flow_reports/cts_skew.txt
report_stage tree

# CHAINS BY CLOCK LEAF
# The chains were stitched by place before the tree. They now visit the tree's leaves in turn, ahead of any
# repair, so that hold is repaired on the new links and the global routes carry them once.
reorder_scan_chains $flow_reports/scan_links.txt
write_scan_chains $flow_reports/tree_chains.txt
# Every end's hold at the fast corner before repair, which scripts/hold_bins.py bins
report_checks -path_delay min -corner fast -group_path_count 100000 -format end > $flow_reports/tree_hold_ends.txt

# REPAIR
# Setup first, with SLVT cells allowed, then hold at both corners. The margin covers the few picoseconds
# that flat timing across the hierarchy loses against the block alone.
allow_slvt
repair_setup
repair_hold tree
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_hold_buffers tree
save_stage
