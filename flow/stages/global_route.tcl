source [file dirname [info script]]/../lib/stage.tcl

set ::clock_tree_built 1
open_stage {slow fast}
allow_slvt

# ROUTES
global_route -congestion_report_file $flow_reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage routes

# REPAIR
# Timing repaired on the routes' parasitics; the changed nets are routed again at the end.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
save_stage
