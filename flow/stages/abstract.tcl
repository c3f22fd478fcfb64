source [file dirname [info script]]/../lib/stage.tcl

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
# Views of the routed bank carry its clock tree and extracted wires; those of the placed bank have ideal
# clocks and wires estimated from placement.
set corner $::env(FLOW_CORNER)
if {$::env(FLOW_VIEW_STAGE) eq "final"} {
    set ::clock_tree_built 1
}
open_stage $corner
if {$::env(FLOW_VIEW_STAGE) eq "final"} {
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${flow_block}_$corner $::env(FLOW_OUTPUT)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
}
