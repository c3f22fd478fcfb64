source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

open_stage
swap_scan_flops scan_en
check_supplies
save_stage
