source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

open_stage
stitch_scan_chains
write_scan_chains $flow_reports/stitch_chains.txt
save_stage
