source [file dirname [info script]]/../lib/stage.tcl

set ::clock_tree_built 1
open_stage {slow fast}

detailed_route -output_drc $flow_reports/detail_route_drc.rpt -verbose 1
save_stage
