source [file dirname [info script]]/../lib/stage.tcl

set ::clock_tree_built 1
open_stage {slow fast}
set hold_buffers_at_open [llength [hold_buffers]]
allow_slvt

# ROUTES
global_route -congestion_report_file $flow_reports/global_route_congestion.rpt -verbose
constrain_on_parasitics {estimate_parasitics -global_routing}
report_stage routes

# REPAIR
# Timing repaired on the routes' parasitics; the changed nets are routed again at the end. Hold is repaired
# only at ends that miss the margin, as the tree stage left every end at it.
global_route -start_incremental
repair_design
repair_setup
repair_hold global_route -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
report_hold_buffers global_route
save_stage
