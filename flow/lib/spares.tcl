# SPARE CELLS
# A cluster is two rows of cells: the gates on the first row, two scan flops on the row above, each row with a
# tie-low cell. The kit has no 2:1 mux, so an AO22 with the cluster's inverter on the select stands in for
# one. The gates' inputs and the flops' data inputs are tied low, and the gates' outputs stay open. The flops
# hang on the clock and the scan enable like every other flop, and the stitch stage puts them on the chains,
# so that a flop that an ECO takes into use is already clocked and testable (the plan's section Spare cells).
set spare_cluster_rows {
    {TIELOx1 tie NAND2x1 nand2 NOR2x1 nor2 XOR2x2 xor2 INVx2 inv BUFx2 buf AOI21x1 aoi21 OAI21x1 oai21 AO22x1 ao22}
    {TIELOx1 flop_tie SDFHx1 flop0 SDFHx1 flop1}
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no cell ${name}_ASAP7_75t_L"
    }
    return $master
}

proc spare_row_height {} {
    [spare_master TIELOx1] getHeight
}

proc spare_row_width {row} {
    set width 0
    foreach {cell kind} $row {
        incr width [[spare_master $cell] getWidth]
    }
    return $width
}

# Rows by their south edge, each as {south xmin xmax site_width orient}
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    lsort -integer -index 0 $rows
}

# Placed cells, as {xmin xmax} on each row's south edge
proc spare_occupied {} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

proc spare_fits {taken y xmin xmax} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span low high
        if {$xmin < $high && $low < $xmax} {
            return 0
        }
    }
    return 1
}

# Stacks of row segments, one above the other, as many as the cluster has rows: each as a list of rows
proc spare_stacks {rows count} {
    set height [spare_row_height]
    set by_south {}
    foreach row $rows {
        dict lappend by_south [lindex $row 0] $row
    }
    set stacks {}
    foreach row $rows {
        set partial [list [list $row]]
        for {set index 1} {$index < $count} {incr index} {
            set south [expr {[lindex $row 0] + $index * $height}]
            set longer {}
            if {[dict exists $by_south $south]} {
                foreach stack $partial {
                    foreach above [dict get $by_south $south] {
                        lappend longer [concat $stack [list $above]]
                    }
                }
            }
            set partial $longer
        }
        lappend stacks {*}$partial
    }
    return $stacks
}

# The legal spot nearest (x, y) for a cluster of the given row widths: segments that stand one above the
# other, each free over the cluster's span, on the site grid. Returns {x row row ...} or nothing.
proc spare_spot {rows taken x y widths} {
    set height [spare_row_height]
    set span [tcl::mathfunc::max {*}$widths]
    set best {}
    foreach stack [spare_stacks $rows [llength $widths]] {
        set south [lindex $stack 0 0]
        if {abs($south + [llength $widths] * $height / 2 - $y) > [ord::microns_to_dbu 10]} continue
        set low [tcl::mathfunc::max {*}[lmap row $stack { lindex $row 1 }]]
        set high [tcl::mathfunc::min {*}[lmap row $stack { lindex $row 2 }]]
        set site [lindex $stack 0 3]
        if {$high - $low < $span} continue

        # Site positions outward from x
        set start [expr {$low + (max($low, min($high - $span, $x - $span / 2)) - $low) / $site * $site}]
        for {set step 0} {$step * $site <= $high - $low} {incr step} {
            set found 0
            foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                if {$left < $low || $left + $span > $high} continue
                set free 1
                foreach row $stack width $widths {
                    if {![spare_fits $taken [lindex $row 0] $left [expr {$left + $width}]]} {
                        set free 0
                    }
                }
                if {!$free} continue
                set distance [expr {abs($left + $span / 2 - $x) + abs($south + [llength $widths] * $height / 2 - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $left {*}$stack]
                }
                set found 1
            }
            if {$found} break
        }
    }
    lrange $best 1 end
}

# Cluster centres on a square lattice over the rows, as many as asked: the pitch shrinks until the lattice
# holds enough points whose cluster fits, and the surplus goes evenly. Each point is {x y} in database units.
proc spare_even_points {count} {
    set rows [spare_rows]
    set taken [spare_occupied]
    set widths [lmap row $::spare_cluster_rows { spare_row_width $row }]
    set span [tcl::mathfunc::max {*}$widths]
    set area 0.0
    foreach row $rows {
        set area [expr {$area + double([lindex $row 2] - [lindex $row 1]) * [spare_row_height]}]
    }
    set xmin [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
    set xmax [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    set ymin [lindex $rows 0 0]
    set ymax [lindex $rows end 0]

    set pitch [expr {sqrt($area / $count)}]
    while {$pitch > $span} {
        set points {}
        set columns [expr {int(($xmax - $xmin) / $pitch)}]
        set lines [expr {int(($ymax - $ymin) / $pitch)}]
        set x0 [expr {$xmin + (($xmax - $xmin) - ($columns - 1) * $pitch) / 2}]
        set y0 [expr {$ymin + (($ymax - $ymin) - ($lines - 1) * $pitch) / 2}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {round($x0 + $column * $pitch)}]
                set y [expr {round($y0 + $line * $pitch)}]
                if {[spare_on_rows $rows $x $y $span]} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] >= $count} {
            set chosen {}
            for {set index 0} {$index < $count} {incr index} {
                lappend chosen [lindex $points [expr {$index * [llength $points] / $count}]]
            }
            return $chosen
        }
        set pitch [expr {$pitch * 0.95}]
    }
    error "spares: the rows hold no lattice of $count clusters"
}

# Whether a cluster centred at (x, y) lies on rows, clear of the rows' ends
proc spare_on_rows {rows x y span} {
    foreach row $rows {
        lassign $row south low high
        if {$y >= $south && $y < $south + 2 * [spare_row_height] &&
            $x - $span / 2 >= $low && $x + $span / 2 <= $high} {
            return 1
        }
    }
    return 0
}

# Cluster centres weighted by the standard cells that a trial placement put near them: lattice points at a
# third of the even pitch, densest first, none closer to a chosen one than the even pitch allows.
proc spare_dense_points {count} {
    set block [ord::get_db_block]
    set even [spare_even_points $count]
    set rows [spare_rows]
    set span [tcl::mathfunc::max {*}[lmap row $::spare_cluster_rows { spare_row_width $row }]]
    set area 0.0
    foreach row $rows {
        set area [expr {$area + double([lindex $row 2] - [lindex $row 1]) * [spare_row_height]}]
    }
    set pitch [expr {sqrt($area / $count)}]
    set radius [expr {$pitch / 2}]

    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {double([$master getWidth]) * [$master getHeight]}]]
    }

    set candidates {}
    set step [expr {$pitch / 3}]
    set xmin [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
    set xmax [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    for {set y [expr {[lindex $rows 0 0] + $step / 2}]} {$y < [lindex $rows end 0]} {set y [expr {$y + $step}]} {
        for {set x [expr {$xmin + $step / 2}]} {$x < $xmax} {set x [expr {$x + $step}]} {
            set point [list [expr {round($x)}] [expr {round($y)}]]
            if {![spare_on_rows $rows {*}$point $span]} continue
            set weight 0.0
            foreach centre $centres {
                lassign $centre cx cy cell_area
                if {abs($cx - [lindex $point 0]) < $radius && abs($cy - [lindex $point 1]) < $radius} {
                    set weight [expr {$weight + $cell_area}]
                }
            }
            lappend candidates [list $weight {*}$point]
        }
    }

    set chosen {}
    set spacing [expr {0.8 * $pitch}]
    foreach candidate [lsort -real -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
        lassign $candidate weight x y
        set clear 1
        foreach point $chosen {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $spacing} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        lappend chosen [list $x $y]
        if {[llength $chosen] == $count} {
            return $chosen
        }
    }
    puts "spares: [llength $chosen] dense points clear of each other; the rest come from the even lattice"
    foreach point $even {
        if {[llength $chosen] == $count} break
        lappend chosen $point
    }
    return $chosen
}

# One cluster for each point, named spare_<cluster>_<kind>, placed and fixed. The flops take the net of the
# clock port and of the scan enable port, and until the chains are stitched each one's scan input takes its
# own output.
proc place_spare_cells {points clock enable} {
    global spare_cluster_rows
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock] getNet]
    set enable_net [[$block findBTerm $enable] getNet]
    set rows [spare_rows]
    set widths [lmap row $spare_cluster_rows { spare_row_width $row }]
    set cells 0
    set cluster 0
    foreach point $points {
        set taken [spare_occupied]
        set spot [spare_spot $rows $taken {*}$point $widths]
        if {![llength $spot]} {
            error "spares: no room for a cluster near [lmap value $point { ord::dbu_to_microns $value }] um"
        }
        set stack [lassign $spot left]
        foreach cells_of_row $spare_cluster_rows row $stack {
            lassign $row south
            set orient [lindex $row 4]
            set x $left
            set tie ""
            foreach {cell kind} $cells_of_row {
                set inst [odb::dbInst_create $block [spare_master $cell] spare_${cluster}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $south
                $inst setPlacementStatus FIRM
                incr x [[$inst getMaster] getWidth]
                if {[string match TIE* $cell]} {
                    set tie [odb::dbNet_create $block spare_${cluster}_${kind}_low]
                    [$inst findITerm L] connect $tie
                } elseif {[string match SDF* $cell]} {
                    [$inst findITerm D] connect $tie
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $enable_net
                    set output [odb::dbNet_create $block [$inst getName]_scan]
                    [$inst findITerm QN] connect $output
                    [$inst findITerm SI] connect $output
                    incr cells
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie
                        }
                    }
                    incr cells
                }
            }
        }
        incr cluster
    }
    global_connect

    # Repair must neither size nor remove them. The flops stay free, since the tree builder stops on a flop
    # that may not be touched.
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setDoNotTouch 1
            }
        }
    }
    puts "spares: $cells spare cells in $cluster clusters"
}
