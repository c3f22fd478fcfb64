set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)

# INPUTS
# A missing input fails the check: flat timing without a level, or without its parasitics, is no result.
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} {
        lappend missing $::env($name)
    }
}
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} {
        lappend missing $lib
    }
}
if {[llength $missing]} {
    puts "FAIL flat timing $mode $corner: missing [join $missing {, }]"
    exit 1
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set instances [get_cells -filter "ref_name == $block"]
if {![llength $instances]} {
    puts "FAIL flat timing $mode $corner: $top holds no instance of $block"
    exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The top's constraints are read as sign-off reads them in this mode, with the clock trees built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# CLOCK OFFSET
# FLAT_OFFSET is a clock and a time in ps by which its pin is moved, later when positive. It is a source
# latency, so the clock reaches its registers that much later while the constraints' pairing of edges stays.
# Port delays that refer to one of the clock's registers move with it, so the port budgets stay as they are.
set offset_clock {}
if {[info exists ::env(FLAT_OFFSET)] && $::env(FLAT_OFFSET) ne ""} {
    lassign $::env(FLAT_OFFSET) offset_clock offset
    if {[llength $::env(FLAT_OFFSET)] != 2 || ![llength [get_clocks -quiet $offset_clock]]
        || ![string is double -strict $offset]} {
        puts "FAIL flat timing $mode $corner: FLAT_OFFSET '$::env(FLAT_OFFSET)' is no clock with a time in ps"
        exit 1
    }
    set_clock_latency -source $offset [get_clocks $offset_clock]
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.hold.txt
report_parasitic_annotation -report_unannotated > $report.annotation.txt

# Every driver with a load must have its parasitics, from the top's file or from a block's. Unused
# inputs and outputs that drive nothing have no wire to extract.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        # A port's net takes the port's name.
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}

set unannotated {}
set channel [open $report.annotation.txt]
# A driver's line has one leading space; the loads that a partly annotated driver misses have two. A partly
# annotated driver has loads by its definition.
set partial 0
foreach line [split [read $channel] \n] {
    if {[string match {Found * partially *} $line]} {
        set partial 1
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$partial || [has_loads $name]} {
        lappend unannotated $name
    }
}
close $channel
set channel [open $report.annotation.txt a]
puts $channel "Drivers with loads and without parasitics: [llength $unannotated]"
puts $channel [join $unannotated \n]
close $channel
set unannotated [llength $unannotated]

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# CLOCK ARRIVALS
# The latest arrival of each clock's rising edge at the clock pin of every register, with the block's
# registers apart from the top's own.
proc clock_arrivals {} {
    global block instances
    set prefixes [lmap instance $instances { get_full_name $instance }]
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match fakeram* [get_property $cell ref_name]]} continue
            set path [get_full_name $pin]
            set group top
            foreach prefix $prefixes {
                if {[string first $prefix/ $path] == 0} { set group $block }
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            dict lappend found "$name $group" $arrival
        }
    }
    return $found
}

set lines {}
dict for {key arrivals} [clock_arrivals] {
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    lappend lines [format "arrival %s registers %d mean %.1f min %.1f max %.1f" $key $count $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# CLOCK CROSSINGS
# The worst setup and hold path from each clock to each other one, ports included, with its two ends. The
# slack is rounded down to 1 fs, so that an offset derived from it never exceeds it.
set crossings {}
close [open $report.crossings.txt w]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set from_name [get_name $from]
        set to_name [get_name $to]
        if {$from_name eq $to_name} continue
        foreach {check delay} {setup max hold min} {
            report_checks -from $from -to $to -path_delay $delay -group_path_count 3 -fields {slew cap fanout} \
                -digits 1 >> $report.crossings.txt
            set worst {}
            foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                }
            }
            if {$worst eq ""} {
                lappend crossings "crossing $from_name $to_name $check none"
                continue
            }
            lassign $worst slack start end
            lappend crossings [format "crossing %s %s %s %.3f %s %s" $from_name $to_name $check \
                [expr {floor($slack * 1000) / 1000.0}] $start $end]
        }
    }
}

# FIGURES
set channel [open $report.figures w]
puts $channel [format "setup_slack %.1f" $setup]
puts $channel [format "setup_tns %.1f" $setup_total]
puts $channel [format "hold_slack %.1f" $hold]
puts $channel [format "hold_tns %.1f" $hold_total]
puts $channel "instances [llength $instances]"
puts $channel "unannotated_drivers $unannotated"
puts $channel [join $lines \n]
if {$offset_clock ne ""} {
    puts $channel "offset $offset_clock $offset"
}
if {[llength $crossings]} {
    puts $channel [join $crossings \n]
}
close $channel
puts [read [open $report.figures]]
