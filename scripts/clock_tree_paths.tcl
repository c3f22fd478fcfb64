source [file dirname [info script]]/../flow/lib/platform.tcl
source [file dirname [info script]]/../flow/lib/checks.tcl
source [file dirname [info script]]/../flow/lib/clock.tcl

set clock [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk"}]
set report [open $::env(TREE_REPORT) w]

# DESIGN
read_platform_timing slow
read_db $::env(TREE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(TREE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set port [$block findBTerm $clock]
set root [$port getNet]

# PARASITICS
# A database from before routing has no wires to extract. Its nets are estimated from placement, as the
# flow's stages estimate them, and the wire columns stay empty.
set routed [expr {[$root getWire] ne "NULL"}]
if {[info exists ::env(TREE_SPEF)]} {
    read_spef $::env(TREE_SPEF)
    set parasitics "read from $::env(TREE_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules -for_timing
    set parasitics "extracted from the routed wires"
} else {
    read_parasitic_settings
    set_extraction_rules_file $flow_platform/rcx_patterns.rules
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed wires"
}
puts $report "# Written by scripts/clock_tree_paths.tcl"
puts $report "design [$block getName] from $::env(TREE_INPUT)"
puts $report "constraints $::env(TREE_SDC), slow corner alone, parasitics $parasitics"
puts $report "arrivals of the rising edge of $clock in ps, midway between early and late; distances in um"

proc microns {dbu} {
    format %.1f [ord::dbu_to_microns $dbu]
}

proc sta_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

# The arrival of the clock's rising edge at a pin, for whichever transition it makes there:
# {mean early late}
proc edge_arrival {pin} {
    global clock
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        foreach transition {rise fall} {
            set early [set ${transition}_early]
            set late [set ${transition}_late]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [list [expr {($early + $late) / 2}] $early $late]
            }
        }
    }
    error "clock paths: no arrival of $clock at [get_full_name $pin]"
}

proc mean_arrival {pin} {
    lindex [edge_arrival $pin] 0
}

# Routed length of a net on each layer, in dbu, from the centre lines of its wire shapes
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    return $lengths
}

proc layer_text {lengths} {
    if {![dict size $lengths]} {
        return "-"
    }
    join [lmap layer [lsort -dictionary [dict keys $lengths]] { list $layer [microns [dict get $lengths $layer]] }]
}

proc net_fanout {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$net eq $::root ? $loads - 1 : $loads}
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "clock paths: [$inst getName] has no clock input"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc histogram {counts} {
    set total 0
    set weighted 0
    foreach key [dict keys $counts] {
        incr total [dict get $counts $key]
        incr weighted [expr {$key * [dict get $counts $key]}]
    }
    set text [join [lmap key [lsort -integer [dict keys $counts]] { format "%d: %d" $key [dict get $counts $key] }] {, }]
    format "%s (mean %.2f)" $text [expr {double($weighted) / $total}]
}

# CLOCK TREE
# Every cell below the clock pin that drives a clock net, with the number of cells between it and the pin
set levels [dict create $root 0]
set parents {}
set tree_cells {}
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
            if {[dict exists $levels $next]} continue
            dict set levels $next [expr {[dict get $levels $net] + 1}]
            dict set parents $next $net
            lappend tree_cells [$iterm getInst]
            lappend pending $next
        }
    }
}

# REGISTERS
# The rising-edge registers that the mean clock arrival takes: no macros, and no cells that drive a clock
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $inst in $tree_cells} continue
    lappend registers [list $iterm {*}[edge_arrival $pin]]
}
if {![llength $registers]} {
    error "clock paths: no register on $clock"
}
set by_arrival [lsort -real -index 1 $registers]

lassign [$port getFirstPinLocation] found port_x port_y
set by_distance [lsort -integer -index 1 [lmap entry $registers {
    lassign [location [lindex $entry 0]] x y
    list [lindex $entry 0] [expr {abs($x - $port_x) + abs($y - $port_y)}]
}]]

# PATHS
# One row for the port and one for each cell on the way to the sink, each with the net that it drives:
# reach is the distance from the driving pin to the next pin of the path, wire the net's whole routed length,
# slew the worst at the next pin.
set row "%-5s %-22s %7s %7s %6s %7s %7s %7s %7s %6s %8s  %s  %s"
proc report_path {title sink} {
    global report row root port clock

    set drivers {}
    set net [$sink getNet]
    while {$net ne $root} {
        set driver [net_driver $net]
        set drivers [linsert $drivers 0 $driver]
        set net [[clock_input [$driver getInst]] getNet]
    }

    puts $report "\nPATH to [[$sink getInst] getName]/[[$sink getMTerm] getName] ($title)"
    puts $report [format $row level master x y fanout reach wire cell net slew arrival instance "wire by layer"]
    lassign [$port getFirstPinLocation] found x y
    set output [get_ports $clock]
    set leaving [mean_arrival $output]
    set cell_delay $leaving
    set stages [list [list 0 port $x $y $root $output $clock]]
    foreach driver $drivers {
        lassign [location $driver] x y
        set inst [$driver getInst]
        lappend stages [list [llength $stages] [[$inst getMaster] getName] $x $y [$driver getNet] [sta_pin $driver] \
            [$inst getName] [sta_pin [clock_input $inst]]]
    }

    set totals {cell 0.0 net 0.0 wire 0}
    foreach stage $stages next [lrange $stages 1 end] {
        lassign $stage level master x y net output name
        if {$level} {
            set entering [mean_arrival [lindex $stage 7]]
            set leaving [mean_arrival $output]
            set cell_delay [expr {$leaving - $entering}]
        }
        set target [expr {$next eq "" ? [sta_pin $sink] : [lindex $next 7]}]
        set arrival [mean_arrival $target]
        lassign [location [sta::sta_to_db_pin $target]] next_x next_y
        set lengths [layer_lengths $net]
        set wire [tcl::mathop::+ 0 {*}[dict values $lengths]]
        dict set totals cell [expr {[dict get $totals cell] + $cell_delay}]
        dict set totals net [expr {[dict get $totals net] + $arrival - $leaving}]
        dict incr totals wire $wire
        puts $report [format $row $level $master [microns $x] [microns $y] [net_fanout $net] \
            [microns [expr {abs($next_x - $x) + abs($next_y - $y)}]] [expr {[dict size $lengths] ? [microns $wire] : "-"}] \
            [format %.1f $cell_delay] [format %.1f [expr {$arrival - $leaving}]] \
            [format %.1f [get_property $target slew_max]] [format %.1f $arrival] $name \
            [layer_text $lengths]]
    }
    puts $report [format "levels %d, arrival %.1f ps (cells %.1f, nets %.1f), wire %s um" [llength $drivers] $arrival \
        [dict get $totals cell] [dict get $totals net] [expr {$::routed ? [microns [dict get $totals wire]] : "-"}]]
}

set median [expr {[llength $by_arrival] / 2}]
set sinks [list \
    "earliest register" [lindex $by_arrival 0 0] \
    "median register" [lindex $by_arrival $median 0] \
    "latest register" [lindex $by_arrival end 0] \
    "register nearest the clock pin" [lindex $by_distance 0 0] \
    "register farthest from the clock pin" [lindex $by_distance end 0]]

# Clock pins of blocks and SRAMs are the inputs of macros on a tree net.
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : {}}]
set block_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks && $master ni $flow_memories} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $levels [$iterm getNet]]} {
            if {$master in $blocks} {
                lappend block_pins $iterm
            }
            lappend sinks "$master clock pin" $iterm
        }
    }
}
foreach {title sink} $sinks {
    report_path $title $sink
}

# ARRIVALS
# A block's registers sit the mean insertion delay of its own views behind its clock pin.
set mean [mean_clock_arrival $clock]
set own_mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 1 }]] / [llength $registers]}]
puts $report "\nARRIVALS"
puts $report [format "mean_clock_arrival %s: %.1f ps over the registers (%.1f ps over the %d listed here)" $clock $mean \
    $own_mean [llength $registers]]
foreach iterm $block_pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set file [open $::env(FLOW_BLOCK_VIEWS)/${master}_insertion.txt]
    set insertion [dict get [read $file] $clock]
    close $file
    set arrival [mean_arrival [sta_pin $iterm]]
    puts $report [format "%s/%s %.1f ps, its registers %.1f ps (insertion %.1f ps), %+.1f ps against this level's mean" \
        [$inst getName] [[$iterm getMTerm] getName] $arrival [expr {$arrival + $insertion}] $insertion \
        [expr {$arrival + $insertion - $mean}]]
}

# TREE
set buffer_masters {^(BUF|INV|CKINV|HB)}
set masters {}
set buffers 0
foreach inst $tree_cells {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    if {[regexp $buffer_masters $master]} {
        incr buffers
    }
}
puts $report "\nTREE"
puts $report "cells driving $clock nets: [llength $tree_cells], of which buffers and inverters $buffers"
foreach master [lsort -dictionary [dict keys $masters]] {
    puts $report [format "  %-22s %5d" $master [dict get $masters $master]]
}

set wires {}
dict for {net level} $levels {
    dict for {layer length} [layer_lengths $net] {
        dict incr wires $layer $length
    }
}
puts $report "clock nets: [dict size $levels], wire [expr {$routed ? [layer_text $wires] : "not routed"}]"
puts $report "wire total: [expr {$routed ? "[microns [tcl::mathop::+ 0 {*}[dict values $wires]]] um" : "-"}]"

# A buffer or inverter that drives one other clock cell close by adds a level without spreading the clock:
# the tree builder stacks such cells to delay a branch.
set chained {}
set near [expr {5 * [$block getDbUnitsPerMicron]}]
dict for {net level} $levels {
    if {$net eq $root || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ni $tree_cells} continue
    set driver [net_driver $net]
    if {![regexp $buffer_masters [[[$driver getInst] getMaster] getName]]} continue
    lassign [location $driver] x y
    lassign [location [lindex $loads 0]] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) >= $near} continue
    dict set chained $net [expr {[mean_arrival [sta_pin [lindex $loads 0]]] - \
        [mean_arrival [sta_pin [clock_input [$driver getInst]]]]}]
}
set chained_delay [tcl::mathop::+ 0.0 {*}[dict values $chained]]
puts $report [format "buffers driving one clock cell under 5 um away: %d, %.1f ps of cell and net delay each on average" \
    [dict size $chained] [expr {$chained_delay / max([dict size $chained], 1)}]]

set depths {}
set stacks {}
set leaving {}
set profile {}
set worst_slew {0.0 ""}
foreach entry $registers {
    set iterm [lindex $entry 0]
    dict incr depths [dict get $levels [$iterm getNet]]
    set stacked 0
    for {set net [$iterm getNet]} {$net ne $root} {set net [dict get $parents $net]} {
        incr stacked [dict exists $chained $net]
        if {![dict exists $leaving $net]} {
            dict set leaving $net [mean_arrival [sta_pin [net_driver $net]]]
        }
        dict lappend profile [dict get $levels $net] [dict get $leaving $net]
    }
    dict incr stacks $stacked
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
puts $report "levels to the registers: [histogram $depths]"
puts $report "such buffers on the way to the registers: [histogram $stacks]"
puts $report "mean arrival at the output of each level on the way to the registers:"
foreach level [lsort -integer [dict keys $profile]] {
    set arrivals [dict get $profile $level]
    puts $report [format "  level %2d %7.1f ps (%d registers)" $level \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
puts $report [format "worst slew at a register clock pin: %.1f ps (%s)" {*}$worst_slew]
set earliest [lindex $by_arrival 0]
set latest [lindex $by_arrival end]
puts $report [format "arrival at the registers: %.1f to %.1f ps, skew %.1f ps (early %.1f to late %.1f ps)" \
    [lindex $earliest 1] [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
    [tcl::mathfunc::min {*}[lmap entry $registers { lindex $entry 2 }]] \
    [tcl::mathfunc::max {*}[lmap entry $registers { lindex $entry 3 }]]]
close $report
puts "clock paths: wrote $::env(TREE_REPORT)"
