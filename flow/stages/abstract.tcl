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

# INSERTION DELAY
# The mean arrival of each clock at the registers behind its pin, which the level above balances against
if {$::env(FLOW_VIEW_STAGE) eq "final" && $corner eq "slow"} {
    set file [open $::env(FLOW_OUTPUT)_insertion.txt w]
    foreach clock [all_clocks] {
        puts $file "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
    }
    close $file
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef

    # The abstract keeps obstructions on routing layers alone. The implant layers follow the threshold
    # voltages that repair picked, so they would differ between the placed and the routed bank, and the
    # top's router never reads them.
    set file [open $::env(FLOW_OUTPUT).lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstructions 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            set layer [[ord::get_db_tech] findLayer $name]
            set dropped [expr {$layer eq "NULL" || [$layer getType] ne "ROUTING"}]
        }
        if {$in_obstructions && $dropped && ![regexp {^\s*OBS\s*$} $line]} continue
        lappend kept $line
    }
    set file [open $::env(FLOW_OUTPUT).lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
