source [file dirname [info script]]/../lib/platform.tcl

# The stages after detailed routing time on the same extractor as sign-off, which reads up to 16% more
# capacitance on long clock wires than the router's own. The cut layers take the platform's via resistances.
set_thread_count $::env(FLOW_THREADS)
read_platform_layout
read_platform_timing slow
read_def $::env(FLOW_INPUT)
source $flow_platform/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    puts "extract: [$layer getName] [$layer getResistance] ohm a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
