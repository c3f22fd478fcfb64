source [file dirname [info script]]/../lib/stage.tcl

open_stage
source $flow_block_dir/floorplan.tcl
check_constraints $flow_reports/floorplan_check_setup.txt
report_design_area
save_stage
