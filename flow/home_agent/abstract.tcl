read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_west core_south core_east core_north

# KEEP-OUT
# The specification's square at the south-east corner of the die stays free on every layer for the chip's
# process monitor and thermal diode. The layout's own blockages there only steer its router.
set keepout_size [expr {round($::env(ABSTRACT_KEEPOUT) * $units)}]
set keepout [list [expr {[$die xMax] - $keepout_size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $keepout_size}]]

proc in_keepout {box} {
    lassign $::keepout west south east north
    lassign $box x0 y0 x1 y1
    expr {$x0 < $east && $x1 > $west && $y0 < $north && $y1 > $south}
}

# WHAT EACH LAYER HOLDS
# Each layer records what kinds of shapes it holds, and the extent of those that reach beyond the core into
# the margin on each side of the die.
proc record {layer kind box} {
    global holds margin core_west core_south core_east core_north
    dict set holds $layer $kind 1
    lassign $box x0 y0 x1 y1
    if {$x0 >= $core_west && $y0 >= $core_south && $x1 <= $core_east && $y1 <= $core_north} return
    set pieces {}
    if {$x0 < $core_west} { lappend pieces west [list $x0 $y0 [expr {min($x1, $core_west)}] $y1] }
    if {$x1 > $core_east} { lappend pieces east [list [expr {max($x0, $core_east)}] $y0 $x1 $y1] }
    set inner_west [expr {max($x0, $core_west)}]
    set inner_east [expr {min($x1, $core_east)}]
    if {$inner_west < $inner_east} {
        if {$y0 < $core_south} {
            lappend pieces south [list $inner_west $y0 $inner_east [expr {min($y1, $core_south)}]]
        }
        if {$y1 > $core_north} {
            lappend pieces north [list $inner_west [expr {max($y0, $core_north)}] $inner_east $y1]
        }
    }
    foreach {side piece} $pieces {
        if {[dict exists $margin $layer $side]} {
            lassign [dict get $margin $layer $side] a b c d
            lassign $piece e f g h
            set piece [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
        }
        dict set margin $layer $side $piece
    }
}

# A via's shapes on each of its layers, as one box around them, relative to its origin
proc via_layers {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set layers {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $layers $layer]} {
                lassign [dict get $layers $layer] a b c d
                lassign $shape e f g h
                set shape [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
            }
            dict set layers $layer $shape
        }
        set via_cache($name) $layers
    }
    return $via_cache($name)
}

# A via's metal counts on its layers like a wire. Its cuts are kept as one box, for a cut layer that needs
# obstructions.
proc record_via {via x y kind {net ""}} {
    global cuts supply_vias layer_type
    dict for {layer shape} [via_layers $via] {
        lassign $shape x0 y0 x1 y1
        set box [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
        record $layer $kind $box
        if {$layer_type($layer) eq "CUT"} {
            lappend cuts($layer) $box
        } elseif {$net ne ""} {
            lappend supply_vias($net,$layer) $box
        }
    }
}

set holds {}
set margin {}
foreach layer [$tech getLayers] {
    set layer_type([$layer getName]) [$layer getType]
}

# Cells and macros: a master holds the layers of its pins and obstructions.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_layers($name)]} {
        set layers {}
        foreach box [$master getObstructions] {
            lappend layers [[$box getTechLayer] getName]
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set master_layers($name) [lsort -unique $layers]
    }
    set box [$inst getBBox]
    foreach layer $master_layers($name) {
        record $layer cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Signal routes
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            record_via $via $x $y signal
        } else {
            record [[$shape getTechLayer] getName] signal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Special routes: those of the supplies apart from any other
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set kind [expr {$supply ? "supply" : "signal"}]
    set name [expr {$supply ? [$net getName] : ""}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                record_via $via $x $y $kind $name
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            record $layer $kind $box
            if {$supply} {
                lappend supply_wires($name,$layer) $box
            }
        }
    }
}

# Pins
set signal_terms {}
set supply_terms {}
foreach term [$block getBTerms] {
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    if {$supply} { lappend supply_terms $term } else { lappend signal_terms $term }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            record [[$box getTechLayer] getName] [expr {$supply ? "supply" : "signal"}] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# LAYERS
# A routing layer with signals, cells or macros on it is obstructed over the core and over whatever the layout
# holds in the margin beyond it, less the keep-out. A routing layer with supply wires alone carries the supply
# pins, and is free between them. A cut layer is obstructed at the layout's vias only where neither of its
# metal layers is obstructed, since elsewhere the chip can place no via of its own. The top routing layer is
# the chip's, where it comes down onto the straps, and must stay free.
set routing {}
set obstructed {}
set straps {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    lappend routing $name
    if {![dict exists $holds $name]} continue
    set kinds [dict keys [dict get $holds $name]]
    if {"signal" in $kinds || "cell" in $kinds} {
        lappend obstructed $name
    } else {
        lappend straps $name
    }
}
set feed_layer [lindex $routing end]
if {$feed_layer in $obstructed || $feed_layer in $straps} {
    error "abstract: the layout holds shapes on $feed_layer, where the chip's feed comes down"
}

# A rectangle less the keep-out, in up to four pieces
proc outside_keepout {box} {
    if {![in_keepout $box]} { return [list $box] }
    lassign $::keepout west south east north
    lassign $box x0 y0 x1 y1
    set pieces {}
    if {$x0 < $west} { lappend pieces [list $x0 $y0 $west $y1] }
    if {$x1 > $east} { lappend pieces [list $east $y0 $x1 $y1] }
    set inner_west [expr {max($x0, $west)}]
    set inner_east [expr {min($x1, $east)}]
    if {$y0 < $south} { lappend pieces [list $inner_west $y0 $inner_east $south] }
    if {$y1 > $north} { lappend pieces [list $inner_west $north $inner_east $y1] }
    return $pieces
}

set obstructions {}
foreach layer $obstructed {
    set boxes [list [list $core_west $core_south $core_east $core_north]]
    foreach side {west east south north} {
        if {[dict exists $margin $layer $side]} {
            lappend boxes [dict get $margin $layer $side]
        }
    }
    foreach box $boxes {
        foreach piece [outside_keepout $box] {
            dict lappend obstructions $layer $piece
        }
    }
}

set layer_index {}
foreach layer [$tech getLayers] {
    dict set layer_index [$layer getName] [dict size $layer_index]
}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "CUT" || ![info exists cuts($name)]} continue
    set below [[$layer getLowerLayer] getName]
    set above [[$layer getUpperLayer] getName]
    if {$below in $obstructed || $above in $obstructed} continue
    foreach box [lsort -unique $cuts($name)] {
        if {[in_keepout $box]} {
            error "abstract: a via on $name lies in the keep-out"
        }
        dict lappend obstructions $name $box
    }
}

# SUPPLY PINS
# Each supply pin is its terminal's shapes and its net's wires on the strap layers, with any via shape there
# that sticks out of those wires.
proc inside {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a b c d
        if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} { return 1 }
    }
    return 0
}

set supply_pins {}
foreach term $supply_terms {
    set net [[$term getNet] getName]
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach layer $straps {
        if {[info exists supply_wires($net,$layer)]} {
            foreach box $supply_wires($net,$layer) {
                dict lappend shapes $layer $box
            }
        }
        if {![dict exists $shapes $layer]} continue
        if {[info exists supply_vias($net,$layer)]} {
            foreach box $supply_vias($net,$layer) {
                if {![inside $box [dict get $shapes $layer]]} {
                    dict lappend shapes $layer $box
                }
            }
        }
    }
    if {![llength [dict keys $shapes]]} {
        error "abstract: supply pin [$term getName] has no shapes"
    }
    dict for {layer boxes} $shapes {
        foreach box $boxes {
            if {[in_keepout $box]} {
                error "abstract: supply pin [$term getName] has a shape on $layer in the keep-out"
            }
        }
    }
    dict set supply_pins [$term getName] [list [$term getIoType] [$term getSigType] $shapes]
}
foreach layer $straps {
    foreach key [array names supply_wires *,$layer] {
        if {![dict exists $supply_pins [lindex [split $key ,] 0]]} {
            error "abstract: supply net [lindex [split $key ,] 0] has wires on $layer but no terminal"
        }
    }
}

# LEF
set digits [expr {int(ceil(log10($units)))}]
set origin_x [$die xMin]
set origin_y [$die yMin]
proc microns {value} {
    set text [format %.*f $::digits [expr {double($value) / $::units}]]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return $text
}
proc rect {box} {
    lassign $box x0 y0 x1 y1
    return "RECT  [microns [expr {$x0 - $::origin_x}]] [microns [expr {$y0 - $::origin_y}]]\
        [microns [expr {$x1 - $::origin_x}]] [microns [expr {$y1 - $::origin_y}]] ;"
}
proc by_layer {shapes} {
    lsort -command {apply {{a b} {
        expr {[dict get $::layer_index $a] - [dict get $::layer_index $b]}
    }}} [dict keys $shapes]
}

set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" \
    "    DATABASE MICRONS $units ;" "END UNITS" ""
set name [$block getName]
lappend lines "MACRO $name" "  FOREIGN $name 0 0 ;" "  CLASS BLOCK ;" \
    "  SIZE [microns [expr {[$die xMax] - $origin_x}]] BY [microns [expr {[$die yMax] - $origin_y}]] ;"

foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_terms] {
    lappend lines "  PIN [$term getName]" "    DIRECTION [$term getIoType] ;" "    USE [$term getSigType] ;"
    foreach pin [$term getBPins] {
        lappend lines "    PORT"
        foreach box [$pin getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[in_keepout $shape]} {
                error "abstract: pin [$term getName] lies in the keep-out"
            }
            lappend lines "      LAYER [[$box getTechLayer] getName] ;" "        [rect $shape]"
        }
        lappend lines "    END"
    }
    lappend lines "  END [$term getName]"
}

foreach pin [lsort [dict keys $supply_pins]] {
    lassign [dict get $supply_pins $pin] direction use shapes
    lappend lines "  PIN $pin" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
    foreach layer [by_layer $shapes] {
        lappend lines "      LAYER $layer ;"
        foreach box [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique [dict get $shapes $layer]]]] {
            lappend lines "        [rect $box]"
        }
    }
    lappend lines "    END" "  END $pin"
}

lappend lines "  OBS"
foreach layer [by_layer $obstructions] {
    lappend lines "    LAYER $layer ;"
    foreach box [dict get $obstructions $layer] {
        lappend lines "     [rect $box]"
    }
}
lappend lines "  END" "END $name" "END LIBRARY"

set file [open $::env(FLOW_OUTPUT) w]
puts $file [join $lines \n]
close $file

# SUMMARY
foreach layer $routing {
    if {$layer in $obstructed} {
        puts "abstract: $layer obstructed, [llength [dict get $obstructions $layer]] rectangles"
    } elseif {$layer in $straps} {
        set counts {}
        dict for {pin entry} $supply_pins {
            set shapes [lindex $entry 2]
            if {[dict exists $shapes $layer]} {
                lappend counts "$pin [llength [lsort -unique [dict get $shapes $layer]]]"
            }
        }
        puts "abstract: $layer supply pins ([join $counts {, }]), free between them"
    } else {
        puts "abstract: $layer free"
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni $obstructed} {
        puts "abstract: $layer obstructed at [llength [dict get $obstructions $layer]] vias"
    }
}
puts "abstract: [llength $signal_terms] signal pins, keep-out ([join [lmap value $keepout {microns $value}] {, }]) free"
