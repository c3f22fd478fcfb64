source [file dirname [info script]]/../lib/stage.tcl

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
open_stage $corner
estimate_parasitics -placement
write_timing_model -library_name ${flow_block}_$corner $::env(FLOW_OUTPUT)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
}
