source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

open_stage

# A chain that passes through a block counts the block's chain from the record of the block's own stitch
# stage, in its folder beside this level's.
set block_records {}
if {[info exists ::env(FLOW_BLOCKS)]} {
    foreach master $::env(FLOW_BLOCKS) {
        dict set block_records $master [file dirname [file dirname $::env(FLOW_OUTPUT)]]/$master/reports/stitch_chains.txt
    }
}
stitch_scan_chains $block_records
write_scan_chains $flow_reports/stitch_chains.txt
save_stage
