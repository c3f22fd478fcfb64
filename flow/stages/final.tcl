source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

set ::clock_tree_built 1
open_stage {slow fast}

# FILL
# Every gap in the rows gets a filler cell of its neighbours' threshold voltage. Decap cells would need
# room from the routed wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
check_supplies

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(FLOW_OUTPUT).v
write_scan_chains [file dirname $::env(FLOW_OUTPUT)]/scan_chains.txt

# REPORTS
constrain_on_parasitics {extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules -for_timing}
report_stage final
report_hold_buffers final
report_clock_skew > $flow_reports/final_skew.txt
