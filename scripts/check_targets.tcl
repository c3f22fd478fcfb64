set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/platform.tcl

# The layout is an .odb database or a DEF.
set block_name $::env(CHECK_BLOCK)
if {![file readable $::env(CHECK_LAYOUT)]} {
    puts "FAIL layout: $::env(CHECK_LAYOUT) can't be read"
    exit 1
}
if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
    read_db $::env(CHECK_LAYOUT)
} else {
    read_platform_layout
    read_def $::env(CHECK_LAYOUT)
}
set block [ord::get_db_block]
set faults 0

proc rule {name found {detail ""}} {
    global faults
    if {![llength $found]} {
        puts [string trim "pass $name $detail"]
        return
    }
    incr faults
    set more [expr {[llength $found] > 10 ? " and [expr {[llength $found] - 10}] more" : ""}]
    puts "FAIL $name: [join [lrange $found 0 9] {; }]$more"
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# CELLS
# Fillers carry no function and taps no logic: neither counts among the cells. Taps count in the
# utilization, which is cells, taps and macros over the core.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros {}
set withdrawn {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *256x128* [$master getName]]} {
        lappend withdrawn "[$inst getName] is a [$master getName]"
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# VT MIX
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
set figure "[format %.1f $share]%, $slvt of $cells cells"
rule "threshold voltages: SLVT at most 35% of cells" [expr {!$cells || $share > 35 ? [list $figure] : {}}] "($figure)"

# MEMORIES
rule "memories: no 256x128" $withdrawn

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_microns $die] die_west die_south die_east die_north
lassign [box_microns $core] core_west core_south core_east core_north

if {$block_name eq "filter_bank"} {

    # UTILIZATION
    # The routed bank is planned at 54%. The window is the floorplan check's for the routed stage.
    set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figure "[format %.1f $utilization]%"
    rule "utilization: 53 to 55% of the routed bank's core" \
        [expr {$utilization < 53 || $utilization > 55 ? [list $figure] : {}}] "($figure)"

} else {

    # CHANNELS
    set banks [lsort -real -index 1 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "filter_bank" ? [list $inst [microns [[$inst getBBox] xMin]]] : [continue]}
    }]]
    set wrong {}
    set widths {}
    if {[llength $banks] != 4} {
        lappend wrong "[llength $banks] banks, not 4"
    }
    set previous ""
    foreach entry $banks {
        set inst [lindex $entry 0]
        if {$previous ne ""} {
            set width [expr {[microns [[$inst getBBox] xMin]] - [microns [[$previous getBBox] xMax]]}]
            lappend widths [format %.2f $width]
            if {$width <= 0 || $width > 12} {
                lappend wrong "[format %.2f $width] um between [$previous getName] and [$inst getName]"
            }
        }
        set previous $inst
    }
    rule "channels: at most 12 um between neighbouring banks" $wrong "([join $widths {, }] um)"

    # KEEP-OUT
    # Nothing stands or runs in the 30 x 30 um at the south-east corner of the die.
    set keepout [list [expr {$die_east - 30}] $die_south $die_east [expr {$die_south + 30}]]
    proc in_keepout {west south east north} {
        global keepout
        lassign $keepout keep_west keep_south keep_east keep_north
        expr {$west < $keep_east && $east > $keep_west && $south < $keep_north && $north > $keep_south}
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[in_keepout {*}[box_microns [$inst getBBox]]]} { lappend inside "instance [$inst getName]" }
    }
    foreach row [$block getRows] {
        if {[in_keepout {*}[box_microns [$row getBBox]]]} { lappend inside "row [$row getName]" }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[in_keepout {*}[box_microns $box]]} { lappend inside "pin [$term getName]" }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[in_keepout {*}[box_microns $shape]]} { lappend inside "supply wire of [$net getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[in_keepout {*}[box_microns [$shape getBox]]]} {
                lappend inside "wire of [$net getName]"
                break
            }
        }
    }
    rule "keep-out: the south-east 30 x 30 um holds no cell, row, pin or wire" [lsort -unique $inside]

    # CLOCKS
    # Flat timing gives the mean arrival of each clock at the registers of each level, at the slow corner.
    # Paths between clk and axi_clk, and between the top and a bank, are timed as synchronous, so each mean
    # must lie within 30 ps of the top's clk registers, the skew to which both levels' trees are built.
    set figures $::env(CHECK_CLOCKS)
    set means {}
    if {[file readable $figures]} {
        set channel [open $figures]
        foreach line [split [read $channel] \n] {
            if {[regexp {^arrival (\S+) (\S+) registers (\d+) mean (\S+) min (\S+) max (\S+)} $line -> clock level count mean least most]} {
                dict set means "$clock $level" $mean
                puts "note clocks: $clock at the registers of $level ($count): mean $mean, $least to $most ps"
            }
        }
        close $channel
    }
    set wrong {}
    if {![dict exists $means "clk top"]} {
        lappend wrong "no clock arrivals in $figures (run the flat timing first)"
    } else {
        set reference [dict get $means "clk top"]
        foreach key {"axi_clk top" "clk filter_bank"} {
            if {![dict exists $means $key]} {
                lappend wrong "no arrival of $key in $figures"
                continue
            }
            set gap [expr {[dict get $means $key] - $reference}]
            if {abs($gap) > 30} {
                lappend wrong "$key arrives [format %+.1f $gap] ps from clk at the top's registers"
            }
        }
    }
    rule "clocks: axi_clk and the banks' clk within 30 ps of clk at the top's registers" $wrong
}

if {$faults} {
    puts "check_targets: $block_name fails $faults targets"
    exit 1
}
puts "check_targets: $block_name meets its targets"
