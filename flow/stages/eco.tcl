source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/clock.tcl

# RECORDS
# Each cell's master, origin and orientation, and each signal net's pins, by name
proc cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

proc net_record {} {
    set record {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set record [$net getName] [lsort $pins]
    }
    return $record
}

proc worst_slacks {} {
    set slacks {}
    foreach check {setup hold} side {-max -min} {
        foreach corner {slow fast} {
            dict set slacks "$check $corner" [worst_slack $side -corner $corner]
        }
    }
    return $slacks
}

# One repair step of the block's ECO. Each cell that it adds, resizes or removes is noted with the step's name.
proc eco_repair {reason args} {
    global eco_reasons
    set before [cell_record]
    uplevel #0 $args
    set after [cell_record]
    dict for {name entry} $after {
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
            dict lappend eco_reasons $name $reason
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            dict lappend eco_reasons $name $reason
        }
    }
}

# Cells added, resized and removed, with the repair step that did it, and the worst slacks at each corner
proc write_eco_report {file slacks_before slacks_after cells_before added resized removed} {
    global eco_reasons flow_block
    set block [ord::get_db_block]
    set channel [open $file w]
    puts $channel "$flow_block ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"
    puts $channel ""
    puts $channel [format "%-12s %10s %10s" "worst slack" "before ps" "after ps"]
    dict for {key value} $slacks_before {
        puts $channel [format "%-12s %10.2f %10.2f" $key $value [dict get $slacks_after $key]]
    }
    puts $channel ""
    puts $channel [format "%-8s %-48s %-24s %-24s %s" change instance before after reason]
    foreach change {added resized removed} {
        foreach name [lsort -dictionary [set $change]] {
            set old [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "-"}]
            set inst [$block findInst $name]
            set new [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
            set reason [expr {[dict exists $eco_reasons $name] ? [join [dict get $eco_reasons $name] ,] : "-"}]
            puts $channel [format "%-8s %-48s %-24s %-24s %s" $change $name $old $new $reason]
        }
    }
    close $channel
}

set ::clock_tree_built 1
open_stage {slow fast}
allow_slvt
set block [ord::get_db_block]
set eco_reasons {}
set eco_kept_cells {}
file delete -force $flow_reports/eco_drc.rpt

constrain_on_parasitics [list read_spef [file rootname $::env(FLOW_INPUT)].spef]
set slacks_before [worst_slacks]
set cells_before [cell_record]
set nets_before [net_record]

# REPAIR
# Repair runs inside an incremental session of the global router, which then routes again only what changed.
global_route -start_incremental

# Every cell stands locked while repair runs, since a new or resized cell would otherwise nudge its neighbours
# by a site or two to find room.
set statuses {}
foreach inst [$block getInsts] {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
source $flow_block_dir/eco.tcl
foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set added {}
set resized {}
set removed {}
dict for {name entry} [cell_record] {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
        lappend resized $name
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

# A repair that changed nothing leaves the routed database as it came, byte for byte, and routes nothing.
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
    file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT).odb
    file copy -force [file rootname $::env(FLOW_INPUT)].def $::env(FLOW_OUTPUT).def
    write_eco_report $flow_reports/eco_cells.txt $slacks_before $slacks_before $cells_before {} {} {}
    report_stage eco
    exit
}

# PLACEMENT
# Every cell that repair left as it was is locked while the new and resized cells find legal sites, and
# gets its own status back afterwards.
set movable {}
foreach name [concat $added $resized] {
    dict set movable $name 1
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement
global_connect

set faults {}
set cells_after [cell_record]
foreach entry $held {
    set name [[lindex $entry 0] getName]
    if {[dict get $cells_after $name] ne [dict get $cells_before $name]} {
        lappend faults "$name moved"
    }
}
foreach name $eco_kept_cells {
    if {[dict exists $movable $name] || $name in $removed} {
        lappend faults "$name was changed by repair"
    }
}
if {[llength $faults]} {
    error "eco: [llength $faults] faults after placement, such as [lrange $faults 0 9]"
}

# ROUTES
# The nets whose pins changed, and those of the new and resized cells, lose their wires and are routed
# again. The other cells stood still, so every other net keeps its wires.
set touched {}
dict for {name pins} [net_record] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $movable] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_reports/eco_drc.rpt -verbose 1
check_routing $flow_reports/eco_drc.rpt
save_stage

extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules -for_timing
write_eco_report $flow_reports/eco_cells.txt $slacks_before [worst_slacks] $cells_before $added $resized $removed
report_stage eco
