source [file dirname [info script]]/../lib/stage.tcl

open_stage

# Every port that switches meets a buffer first, as sign-off asks.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_macros
check_supplies
check_constraints $flow_reports/repair_check_setup.txt

estimate_parasitics -placement
report_stage repair
save_stage
