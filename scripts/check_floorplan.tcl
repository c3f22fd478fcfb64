set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/platform.tcl

# The stage is placed or routed; the layout an .odb database or a DEF.
set block_name $::env(CHECK_BLOCK)
set stage $::env(CHECK_STAGE)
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

# The message as a list of one fault where the condition holds in the caller, else no fault
proc fault_if {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        return [list $message]
    }
    return {}
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_microns $die] die_west die_south die_east die_north
lassign [box_microns $core] core_west core_south core_east core_north
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]

set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set unscannable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler cells count in no utilization.
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # The kit's flops with an asynchronous control have no scan twin and stay off the chains.
    if {[string match DFFASR* [$master getName]]} {
        lappend unscannable [$inst getName]
    } elseif {[regexp {^DFF|^SDF} [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Each instance of a master, as {name orientation west south east north}
proc placed_macros {pattern master} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} continue
        lappend found [list [$inst getName] [$inst getOrient] {*}[box_microns [$inst getBBox]]]
    }
    return [lsort -index 0 -dictionary $found]
}

# Side of the die on which a pin lies, and its layers
proc pin_sides {} {
    global block die_west die_south die_east die_north
    set sides {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lassign [box_microns $box] west south east north
                set side inside
                if {$north >= $die_north - 0.001} { set side north }
                if {$south <= $die_south + 0.001} { set side south }
                if {$west <= $die_west + 0.001} { set side west }
                if {$east >= $die_east - 0.001} { set side east }
                set layer [[$box getTechLayer] getName]
                dict lappend sides [$term getName] [list $side $layer [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]]
            }
        }
    }
    return $sides
}

# Highest routing layer that the block's setting allows its signals: the last layer of set_routing_layers
proc signal_layer_setting {} {
    global block_name root
    set text [read [open $root/flow/$block_name/setup.tcl]]
    if {![regexp -- {set_routing_layers -signal (M\d)-(M\d)} $text -> lowest highest]} {
        return ""
    }
    return $highest
}

# Shapes of a net's routed wire, each as {via layer west south east north}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
        lappend shapes [list [$shape isVia] $layer {*}[box_microns [$shape getBox]]]
    }
    return $shapes
}

proc wire_layers {} {
    global block
    set layers {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach shape [wire_shapes $net] {
            if {![lindex $shape 0]} {
                dict set layers [lindex $shape 1] 1
            }
        }
    }
    dict keys $layers
}

# Layers of the supply straps and rails; via stacks and their fill patches on the layers between don't count.
proc supply_layers {} {
    global block
    set layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    lsort [dict keys $layers]
}

proc layer_number {name} {
    string range $name 1 end
}

# SCAN
# Once the chains are stitched, CHECK_CHAINS gives their number.
rule "scan flops: every flop with a scan twin is a scan flop" \
    [fault_if {!$flops || $scan_flops != $flops} "$scan_flops of $flops flops are scan flops"] "($scan_flops of $flops)"
if {[llength $unscannable]} {
    puts "note scan flops: [llength $unscannable] flops with an asynchronous control stay off the chains: [join [lsort $unscannable] {, }]"
}
# Whether a net reaches a scan input, through the buffers and inverters that repair puts on ports
proc reaches_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            if {![regexp {^(BUF|INV|HB\d)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 0
}

if {[info exists ::env(CHECK_CHAINS)]} {
    set chains 0
    foreach term [$block getBTerms] {
        if {![string match {scan_in*} [$term getName]] || [$term getNet] eq "NULL"} continue
        incr chains [reaches_scan_input [$term getNet]]
    }
    rule "scan chains: $::env(CHECK_CHAINS) stitched" \
        [fault_if {$chains != $::env(CHECK_CHAINS)} "$chains chains start at a scan_in port"]
} else {
    puts "note scan chains: not stitched at this stage, so not counted"
}

# ROUTING LAYERS
set highest [signal_layer_setting]
set top_layer [dict get {filter_bank M5 home_agent M7} $block_name]
rule "routing layers: signals end at $top_layer in the flow's setting" \
    [fault_if {$highest ne $top_layer} "set_routing_layers ends at '$highest'"]
if {$stage eq "routed"} {
    set above {}
    foreach layer [wire_layers] {
        if {[layer_number $layer] > [layer_number $top_layer]} {
            lappend above $layer
        }
    }
    rule "routing layers: no signal wire above $top_layer" $above
}

if {$block_name eq "filter_bank"} {

    # OUTLINE AND UTILIZATION
    set width [expr {$core_east - $core_west}]
    set height [expr {$core_north - $core_south}]
    # The width is fixed by the top, where four banks and three channels share 396 um; the height follows
    # from utilization.
    set size "[format %.2f $width] x [format %.2f $height] um"
    rule "outline: core about 90 um wide" [fault_if {![near $width 90 1.5]} "core is $size"] "($size)"

    # The routed bank is planned at 54%. A placed one still lacks the clock tree, hold buffers and repair,
    # some 0 to 6 points of utilization.
    set window [dict get {placed {48 54} routed {53 55}} $stage]
    lassign $window least most
    set figure "[format %.1f $utilization]%"
    rule "utilization: $least to $most% at the $stage stage" \
        [fault_if {$utilization < $least || $utilization > $most} $figure] "($figure)"

    # SRAMS
    set tags [placed_macros {^u_tag_ram\d+\.u_macro$} fakeram_256x64]
    set sharers [placed_macros {^u_sharer_ram\d+\.u_macro$} fakeram_256x64]
    set payloads [placed_macros {^u_payload_ram\.u_macro$} fakeram_32x46]
    set counts "[llength $tags] tag, [llength $sharers] sharer, [llength $payloads] payload of [llength $macros] macros"
    rule "macros: four tag, four sharer and one payload macro, no other" \
        [fault_if {$counts ne "4 tag, 4 sharer, 1 payload of 9 macros"} $counts]

    set misplaced {}
    foreach tag $tags sharer $sharers {
        lassign $tag name orient west south east north
        if {$orient ne "MY"} {
            lappend misplaced "$name is $orient, not mirrored (MY) with its pins to the east"
        }
        if {![near $west $core_west 0.001]} { lappend misplaced "$name is not on the core's west edge" }
        lassign $sharer name orient west sharer_south east north
        if {$orient ne "R0"} { lappend misplaced "$name is $orient, not R0 with its pins to the west" }
        if {![near $east $core_east 0.001]} { lappend misplaced "$name is not on the core's east edge" }
        if {![near $south $sharer_south 0.001]} { lappend misplaced "[lindex $tag 0] and $name do not share a row" }
    }
    rule "macros: tag column west facing east, sharer column east facing west, word by word" $misplaced

    # PINS
    set wrong {}
    dict for {name shapes} [pin_sides] {
        foreach shape $shapes {
            lassign $shape side layer
            if {$name in {VDD VSS}} {
                if {$layer ne "M5"} { lappend wrong "$name has a pin on $layer" }
            } elseif {$side ne "north" || $layer ni {M3 M5}} {
                lappend wrong "$name is on the $side side on $layer"
            }
        }
    }
    rule "pins: signals and clock on the north edge on M3 and M5, supplies on M5" $wrong

    # POWER
    set layers [supply_layers]
    rule "power grid: M1 and M2 rails and M5 straps only" [fault_if {$layers ne {M1 M2 M5}} "supply wires on $layers"]

} else {

    # OUTLINE
    set width [expr {$die_east - $die_west}]
    set height [expr {$die_north - $die_south}]
    set ratio [expr {$width / $height}]
    set size "[format %.2f $width] x [format %.2f $height] um, [format %.3f $ratio]:1"
    rule "outline: die about 396 um wide and about 3:2" \
        [fault_if {![near $width 396 4] || ![near $ratio 1.5 0.075]} "die is $size"] "($size)"

    # BANKS
    set banks [placed_macros {^u_bank\d+$} filter_bank]
    set wrong {}
    if {[llength $banks] != 4} { lappend wrong "[llength $banks] banks" }
    set previous ""
    set bank_north 0
    foreach bank $banks {
        lassign $bank name orient west south east north
        if {$orient ne "R0"} { lappend wrong "$name is $orient" }
        if {$name ne "u_bank3"} {
            if {![near $south $core_south 0.001]} {
                lappend wrong "$name does not stand on the south edge"
            }
            set bank_north [expr {max($bank_north, $north)}]
        }
        if {$previous ne ""} {
            set channel [expr {$west - [lindex $previous 4]}]
            if {$channel <= 0 || $channel > 12} {
                lappend wrong "[format %.2f $channel] um channel west of $name"
            }
        }
        set previous $bank
    }
    rule "banks: u_bank0 to u_bank3 west to east on the south edge, channels of at most 12 um" $wrong

    # The band north of the banks holds the top's logic and the retry list.
    set band [expr {$die_north - $bank_north}]
    set figure "[format %.1f $band] um"
    rule "band: about 60 um tall along the north edge" [fault_if {![near $band 60 6]} $figure] "($figure)"
    set retry [placed_macros {^u_retry_ram_(low|high)\.u_macro$} fakeram_256x64]
    set wrong {}
    if {[llength $retry] != 2 || [llength $macros] != 6} {
        lappend wrong "[llength $retry] retry-list macros of [llength $macros] macros"
    }
    foreach macro $retry {
        if {[lindex $macro 3] < $bank_north} { lappend wrong "[lindex $macro 0] lies south of the band" }
    }
    rule "retry list: two macros in the band, no other macro" $wrong

    # KEEP-OUT
    # Nothing may stand or run in the 30 x 30 um south-east corner: no instance, row, pin or wire.
    set keepout [list [expr {$die_east - 30}] $die_south $die_east [expr {$die_south + 30}]]
    proc in_keepout {west south east north} {
        global keepout
        lassign $keepout keep_west keep_south keep_east keep_north
        expr {$west < $keep_east && $east > $keep_west && $south < $keep_north && $north > $keep_south}
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[in_keepout {*}[box_microns [$inst getBBox]]]} {
            lappend inside "instance [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[in_keepout {*}[box_microns [$row getBBox]]]} { lappend inside "row [$row getName]" }
    }
    dict for {name shapes} [pin_sides] {
        foreach shape $shapes {
            lassign $shape side layer x y
            if {[in_keepout $x $y $x $y]} { lappend inside "pin $name" }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[in_keepout {*}[box_microns $shape]]} {
                    lappend inside "supply wire of [$net getName]"
                }
            }
        }
        foreach shape [wire_shapes $net] {
            if {[in_keepout {*}[lrange $shape 2 5]]} {
                lappend inside "wire of [$net getName]"
                break
            }
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        lassign [box_microns [$obstruction getBBox]] west south east north
        lassign $keepout keep_west keep_south keep_east keep_north
        if {$west <= $keep_west && $south <= $keep_south && $east >= $keep_east && $north >= $keep_north} {
            dict set blocked [[[$obstruction getBBox] getTechLayer] getName] 1
        }
    }
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]]} {
            lappend open [$layer getName]
        }
    }
    if {[llength $open]} { lappend inside "no routing blockage on [join $open {, }]" }
    rule "keep-out: the south-east 30 x 30 um is empty and blocked on every layer" $inside

    # PINS
    set wrong {}
    set middle [expr {($die_west + $die_east) / 2}]
    dict for {name shapes} [pin_sides] {
        foreach shape $shapes {
            lassign $shape side layer x y
            if {$name in {VDD VSS}} {
                if {$layer ne "M9"} { lappend wrong "$name has a pin on $layer" }
            } elseif {[string match mesh_* $name]} {
                if {$side ne "north" || abs($x - $middle) > 120} {
                    lappend wrong "$name is on the $side side at x [format %.1f $x]"
                }
            } elseif {$side ne "west" || $y < $bank_north} {
                lappend wrong "$name is on the $side side at y [format %.1f $y]"
            }
        }
    }
    rule "pins: mesh ports north over the band's middle; AXI4-Lite, clocks, resets and scan west of the band" \
        $wrong

    # POWER
    set layers [supply_layers]
    rule "power grid: rails, M5 to M7 straps and an M8 and M9 mesh" \
        [fault_if {$layers ne {M1 M2 M5 M6 M7 M8 M9}} "supply wires on $layers"]
}

if {$faults} {
    puts "check_floorplan: $block_name fails $faults rules"
    exit 1
}
puts "check_floorplan: $block_name passes"
