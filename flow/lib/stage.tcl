source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/repair.tcl

set flow_block $::env(FLOW_BLOCK)
set flow_block_dir [file normalize [file dirname [info script]]/../$flow_block]
set flow_reports $::env(FLOW_REPORTS)
file mkdir $flow_reports

# Each stage opens the last one's database, or the netlist for the first, and saves both forms. Stages
# after the clock tree set ::clock_tree_built first, so that the constraints time the built tree.
proc open_stage {{corners slow}} {
    global flow_block flow_block_dir
    set_thread_count $::env(FLOW_THREADS)
    if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
        read_platform_timing $corners
        read_db $::env(FLOW_INPUT)
    } else {
        read_platform_layout
        read_platform_timing $corners
        read_verilog $::env(FLOW_INPUT)
        link_design $flow_block
    }
    read_constraints $::env(FLOW_SDC)
    read_parasitic_settings

    # A netlist has no floorplan yet: its floorplan script reads the block's settings once the tracks exist.
    if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
        uplevel #0 [list source $flow_block_dir/setup.tcl]
    }

    # Estimates foretell extraction from the kit's rules. A later set_layer_rc or set_wire_rc would replace
    # them with the platform's values, whose clock nets came out 10% slower than extracted at the top.
    set_extraction_rules_file $::flow_platform/rcx_patterns.rules
}

# The constraints choose the port delays' reference register, the one nearest the mean clock arrival, as they are
# read. Read before any parasitics, they chose one 2 ps late of the mean at FF, so they are read again on the
# stage's parasitics, which are then made again for the loads that the constraints set.
proc constrain_on_parasitics {command} {
    uplevel #0 $command
    read_constraints $::env(FLOW_SDC)
    uplevel #0 $command
}

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}
