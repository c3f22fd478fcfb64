# The kit's scan flop SDFHx<n> is DFFHQNx<n> with a mux on D. Each flop is rebuilt as its scan twin, with
# the same name, clock, data and output, and its test enable on the scan enable port. Until the chains are
# stitched by placement, each flop's scan input takes its own output.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set port [$block findBTerm $enable_port]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        $port connect $enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan]
            [$scan_inst findITerm QN] connect $output
        }
        [$scan_inst findITerm SI] connect $output
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for their scan twins"
}

# STITCHING
# Chains are stitched by location once the cells are placed. scan_chains in the block's settings gives each
# chain's port index and clock. Where a scan_out port is driven by a block's scan output, the chain runs
# through that block's own chain first, and a segment of this level's flops follows the block. A clock's
# flops are shared out so that its chains, block chains counted, differ by at most one flop. The flops
# nearest each block go to the segments after it, and the rest to the chains without a block, in strips
# from west to east. Within a strip the chain runs south through the west half and back north through the
# east half, row band by row band, so that both of its ends lie near the north edge.
proc scan_flops_of_clock {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[::tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[::tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

# Flops in bands of rows, each band crossed in the other direction from the last
proc serpentine {flops band_height from_north} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set band [expr {int(($from_north ? -$y : $y) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc chain_order {flops} {
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]

    # A band holds about two flops across the half strip's width.
    set xs [lmap entry $by_x { lindex $entry 0 }]
    set ys [lmap inst $flops { lindex [inst_center $inst] 1 }]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set band_height [expr {max(1, int(1.5 * sqrt($area / max([llength $flops], 1))))}]
    concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]
}

# Whether the pin lies farther north or south of the flops than east or west of them
proc pin_is_vertical {flops pin} {
    lassign [centroid [lmap inst $flops { inst_center $inst }]] x y
    expr {abs([lindex $pin 1] - $y) >= abs([lindex $pin 0] - $x)}
}

# A segment after a block pin is crossed in bands square to the way from the pin to its flops, nearest band
# first, and its first band runs away from the pin.
proc segment_order {flops pin} {
    lassign $pin pin_x pin_y
    lassign [centroid [lmap inst $flops { inst_center $inst }]] center_x center_y
    set vertical [pin_is_vertical $flops $pin]
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        if {$vertical} {
            lappend keyed [list [expr {$pin_y > $center_y ? $y : -$y}] [expr {$x - $pin_x}] $inst]
        } else {
            lappend keyed [list [expr {$pin_x > $center_x ? $x : -$x}] [expr {$y - $pin_y}] $inst]
        }
    }
    set toward [lmap entry $keyed { lindex $entry 0 }]
    set across [lmap entry $keyed { lindex $entry 1 }]
    set near [tcl::mathfunc::max {*}$toward]
    set area [expr {double($near - [tcl::mathfunc::min {*}$toward] + 1) * ([tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] + 1)}]
    set band_height [expr {max(1, int(1.5 * sqrt($area / [llength $flops])))}]
    set away [expr {[::tcl::mathop::+ 0 {*}$across] > 0 ? 1 : -1}]
    set banded {}
    foreach entry $keyed {
        lassign $entry toward along inst
        set band [expr {($near - $toward) / $band_height}]
        lappend banded [list $band [expr {$band % 2 ? -$away * $along : $away * $along}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] { lindex $entry 2 }
}

# A chain ends on the last of its flops that may end it, moved to the end. That is never a synchronizer's
# stage, whose output would then reach a port.
proc end_on_allowed {order} {
    global scan_chain_tail_exclude
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $order $position]
        set allowed 1
        foreach pattern $scan_chain_tail_exclude {
            if {[string match $pattern [$inst getName]]} { set allowed 0 }
        }
        if {$allowed} {
            return [concat [lreplace $order $position $position] [list $inst]]
        }
    }
    if {[llength $order]} {
        error "scan: none of [llength $order] flops may end a chain"
    }
}

# The block scan output that drives a scan_out port, through the buffers that placement may have put on the
# way, as {instance pin}, or nothing
proc scan_block_exit {block index} {
    set bterm [$block findBTerm scan_out\[$index\]]
    if {$bterm eq "NULL"} return
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} return
        set inst [[lindex $drivers 0] getInst]
        set pin [[[lindex $drivers 0] getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_out* $pin]} {
                return [list $inst $pin]
            }
            return
        }
        if {[scan_repeater_inverts [$inst getMaster]] < 0} return
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
}

proc pin_location {inst pin} {
    lrange [[$inst findITerm $pin] getAvgXY] 1 2
}

# A block's chain lengths, by scan output, from its chain record
proc block_chain_lengths {file} {
    if {![file readable $file]} {
        error "scan: no chain record at $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lengths {}
    foreach line [split $text \n] {
        if {[regexp {^chain \S+ (scan_out\[\d+\]) length (\d+) } $line -> pin length]} {
            dict set lengths $pin $length
        } elseif {[regexp {^\s+block } $line]} {
            error "scan: $file holds a chain through another block"
        }
    }
    return $lengths
}

# This level's flops for each chain, given the length of the block chain on each (0 for none). A block chain
# longer than the mean takes none, and the others share again.
proc chain_shares {flops inner} {
    set active {}
    for {set chain 0} {$chain < [llength $inner]} {incr chain} {
        lappend active $chain
    }
    while 1 {
        set total $flops
        foreach chain $active {
            incr total [lindex $inner $chain]
        }
        set count [llength $active]
        set kept [lmap chain $active { expr {[lindex $inner $chain] * $count > $total ? [continue] : $chain} }]
        if {[llength $kept] == $count} break
        set active $kept
    }
    set shares [lrepeat [llength $inner] 0]
    set start 0
    for {set position 0} {$position < $count} {incr position} {
        set end [expr {($position + 1) * $total / $count}]
        set chain [lindex $active $position]
        lset shares $chain [expr {$end - $start - [lindex $inner $chain]}]
        set start $end
    }
    return $shares
}

# Each block takes the flops nearest the mean of its scan outputs, as many as its segments need, the nearest
# pairs of flop and block first.
proc flops_near_blocks {flops needs} {
    set pairs {}
    dict for {inst need} $needs {
        lassign [dict get $need pin] pin_x pin_y
        foreach flop $flops {
            lassign [inst_center $flop] x y
            lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop $inst]
        }
    }
    set groups {}
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance flop inst
        if {[dict exists $taken $flop] || [dict get $needs $inst count] == 0} continue
        dict set taken $flop 1
        dict lappend groups $inst $flop
        dict set needs $inst count [expr {[dict get $needs $inst count] - 1}]
    }
    return $groups
}

# A block's flops go to its segments in strips across the way to the block, in the order of their pins.
# segments holds {index pin share} for each.
proc block_segments {flops segments} {
    set pin [centroid [lmap segment $segments { lindex $segment 1 }]]
    set axis [expr {[pin_is_vertical $flops $pin] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] $axis] $inst }]] {
        lindex $entry 1
    }]
    set orders {}
    set start 0
    foreach segment [lsort -integer -index [list 1 $axis] $segments] {
        lassign $segment index pin share
        set end [expr {$start + $share}]
        dict set orders $index [end_on_allowed [segment_order [lrange $sorted $start [expr {$end - 1}]] $pin]]
        set start $end
    }
    return $orders
}

# Chains the scan inputs of order from the net previous, and gives the last flop's output net
proc connect_chain {block previous order} {
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [flop_output_net $block $inst]
    }
    return $previous
}

proc net_of_bterm {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through a buffer until the chains exist. The port leaves that net, and
# the buffer and tie cell, left driving nothing, go.
proc free_scan_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

proc remove_idle_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set nets {}
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend nets $net
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach net $nets {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc flop_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# block_records gives the chain record of each block master that a chain may pass through.
proc stitch_scan_chains {{block_records {}}} {
    global scan_chains
    set block [ord::get_db_block]

    # Chains by clock
    set ports {}
    dict for {index clock} $scan_chains {
        dict lappend ports $clock $index
    }

    set stitched 0
    dict for {clock indices} $ports {
        set flops [scan_flops_of_clock $clock]

        # Shares, counting the block chain ahead of each scan_out port
        set entries {}
        set inner {}
        set records {}
        foreach index $indices {
            set entry [scan_block_exit $block $index]
            lappend entries $entry
            if {![llength $entry]} {
                lappend inner 0
                continue
            }
            lassign $entry inst pin
            set master [[$inst getMaster] getName]
            if {![dict exists $block_records $master]} {
                error "scan: scan_out\[$index\] leaves [$inst getName], whose chain record is not given"
            }
            if {![dict exists $records $master]} {
                dict set records $master [block_chain_lengths [dict get $block_records $master]]
            }
            if {![dict exists $records $master $pin]} {
                error "scan: the chain record of $master has no chain to $pin"
            }
            lappend inner [dict get $records $master $pin]
        }
        set shares [chain_shares [llength $flops] $inner]

        # Segments after the blocks
        set segments {}
        foreach index $indices entry $entries share $shares {
            if {![llength $entry] || !$share} continue
            lassign $entry inst pin
            dict lappend segments $inst [list $index [pin_location $inst $pin] $share]
        }
        set needs {}
        dict for {inst members} $segments {
            dict set needs $inst pin [centroid [lmap segment $members { lindex $segment 1 }]]
            dict set needs $inst count [::tcl::mathop::+ 0 {*}[lmap segment $members { lindex $segment 2 }]]
        }
        set orders {}
        dict for {inst group} [flops_near_blocks $flops $needs] {
            set orders [dict merge $orders [block_segments $group [dict get $segments $inst]]]
        }

        # Chains without a block, from the flops left
        set taken {}
        foreach order [dict values $orders] {
            foreach inst $order {
                dict set taken $inst 1
            }
        }
        set free [lmap inst $flops { expr {[dict exists $taken $inst] ? [continue] : $inst} }]
        set by_x [lsort -integer -index 0 [lmap inst $free { list [lindex [inst_center $inst] 0] $inst }]]
        set start 0
        foreach index $indices entry $entries share $shares {
            if {[llength $entry]} continue
            set end [expr {$start + $share}]
            set group [lmap item [lrange $by_x $start [expr {$end - 1}]] { lindex $item 1 }]
            dict set orders $index [end_on_allowed [chain_order $group]]
            set start $end
        }

        foreach index $indices entry $entries length $inner {
            set order [expr {[dict exists $orders $index] ? [dict get $orders $index] : {}}]
            if {[llength $entry]} {
                lassign $entry inst pin

                # What the block's output drove, the port or the buffers towards it, moves to the segment's end.
                # The output gets a net of its own, because the old one may bear the port's name, which the
                # netlist would then show with two drivers.
                if {[llength $order]} {
                    set block_output [$inst findITerm $pin]
                    set output [$block_output getNet]
                    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                    set ports [$output getBTerms]
                    $block_output disconnect
                    set segment_input [odb::dbNet_create $block "[$inst getName]_[string map {\[ _ \] {}} $pin]"]
                    $block_output connect $segment_input
                    set last [connect_chain $block $segment_input $order]
                    foreach load [concat $loads $ports] {
                        $load disconnect
                        $load connect $last
                    }
                    odb::dbNet_destroy $output
                }
                puts "scan: chain $index on $clock, [llength $order] flops after [$inst getName] $pin,\
                    [expr {[llength $order] + $length}] in all"
            } else {
                set last [connect_chain $block [net_of_bterm $block scan_in\[$index\]] $order]
                free_scan_output $block scan_out\[$index\]
                [$block findBTerm scan_out\[$index\]] connect $last
                puts "scan: chain $index on $clock, [llength $order] flops"
            }
            incr stitched [llength $order]
        }
    }

    # Every scan flop is on a chain: none may still take its own output.
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq [[$inst findITerm QN] getNet]} {
            error "scan: [$inst getName] is on no chain"
        }
    }
    remove_idle_ties $block
    puts "scan: $stitched flops stitched"
}

# CHAIN RECORD
# Each chain is traced from its scan_in port through buffers and inverters. For each flop the record gives
# the polarity of its scan input against the bit at scan_in (0 same, 1 inverted). The kit's scan flop has
# only QN, so each flop inverts once more on the way to the next. A block on the chain shows as one entry,
# with its own record, and the chain's length counts this level's flops alone, before the block and after it.
proc scan_repeater_inverts {master} {
    set name [$master getName]
    if {[regexp {^(INV|CKINV)} $name]} { return 1 }
    if {[regexp {^(BUF|HB\d)} $name]} { return 0 }
    return -1
}

# The scan input, block pin or port that a net leads to through repeaters, with the polarity on the way
proc scan_next {net polarity} {
    set found {}
    set nets [list [list $net $polarity]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net polarity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $polarity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block [list $inst $pin] $polarity]
                }
                continue
            }
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst $polarity]
                continue
            }
            set inverts [scan_repeater_inverts $master]
            if {$inverts < 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$polarity ^ $inverts}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$net getName] leads to [llength $found] chain elements, not one"
    }
    lindex $found 0
}

proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    set lines {}
    set lengths {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL"} {
            error "scan: $port has no net"
        }
        set polarity 0
        set inversions 0
        set flops 0
        set entries {}
        while 1 {
            lassign [scan_next $net $polarity] kind object polarity
            if {$kind eq "port"} break
            if {$kind eq "block"} {
                lassign $object inst pin
                set out [string map {scan_in scan_out} $pin]
                lappend entries "  block [$inst getName] $pin $out $polarity"
                set net [[$inst findITerm $out] getNet]
                set polarity 0
                continue
            }
            incr flops
            lappend entries "  [llength $entries] [string map {\\ {}} [$object getName]] $polarity"
            set polarity [expr {!$polarity}]
            set net [[$object findITerm QN] getNet]
        }
        lappend lines "chain $port $object length $flops polarity_at_out $polarity"
        lappend lines {*}$entries
        lappend lengths $flops
    }
    set channel [open $file w]
    puts $channel "# Scan chains of [$block getName], traced from the layout. A flop line gives its position, name and"
    puts $channel "# the polarity of its scan input against the bit at scan_in (0 same, 1 inverted); each flop outputs"
    puts $channel "# the complement of what it took. A block line gives the block's chain and the polarity at its input;"
    puts $channel "# polarities after a block count from the block's scan output. A chain's length counts the flops listed"
    puts $channel "# here, not those inside a block."
    puts $channel [join $lines \n]
    close $channel
    puts "scan: chains of [join $lengths {, }] flops written to $file"
    return $lengths
}

# REORDER BY CLOCK LEAF
# Once the tree stands, each chain keeps its flops but visits them leaf by leaf, so that a link joins two
# flops that share a leaf of the main tree wherever the chain's share allows. A flop's main leaf is the tree
# net above its clock gate, or its own clock net where it has none. Leaves follow one another latest first,
# so that each link across leaves launches on the later clock, which helps hold. Within a main leaf the
# gated leaves go the same way, and within a leaf net the flops follow each other by place.
proc clock_net_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} return
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    return [list repeater $input]
                }
            }
        }
        return
    }
}

# {main_leaf leaf_net} of a flop's clock
proc flop_clock_leaves {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
        set step [clock_net_driver_input $net]
        if {![llength $step]} break
        lassign $step kind input
        if {$kind eq "gate"} {
            return [list [$input getNet] $leaf]
        }
        set net [$input getNet]
    }
    list $leaf $leaf
}

proc early_clock_arrival {inst} {
    get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min
}

# The flop-to-flop links of this level's chains as {launch capture}, from each scan input's driver
# through repeaters
proc scan_links {} {
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            if {[string match SDF* [[$source getMaster] getName]]} {
                lappend links [list $source $inst]
                break
            }
            if {[[$source getMaster] isBlock] || [scan_repeater_inverts [$source getMaster]] < 0} break
            set net NULL
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    set net [$input getNet]
                }
            }
        }
    }
    return $links
}

proc percentile {values fraction} {
    if {![llength $values]} { return 0.0 }
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# Links, links across main leaves, the hold view's skew at the fast corner (late capture clock less early
# launch clock less the common path's credit) and scan inputs that miss hold, with no margin, at either corner
proc report_scan_links {label file} {
    set links [scan_links]
    set pins [lmap link $links { sta::db_to_sta_pin [[lindex $link 1] findITerm SI] }]
    set worst {}
    foreach corner {fast slow} {
        foreach end [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count [llength $pins] \
                -endpoint_path_count 1] {
            set name [get_full_name [[$end path] pin]]
            set slack [expr {[$end slack] * 1e12}]
            if {$corner eq "fast"} {
                dict set worst $name skew [expr {([$end target_clk_arrival] + [$end crpr]) * 1e12}]
            }
            if {![dict exists $worst $name slack] || $slack < [dict get $worst $name slack]} {
                dict set worst $name slack $slack
            }
        }
    }
    set crossing 0
    set missing 0
    set all_skews {}
    set crossing_skews {}
    set leaves {}
    foreach link $links {
        lassign $link launch capture
        foreach inst $link {
            if {![dict exists $leaves $inst]} { dict set leaves $inst [lindex [flop_clock_leaves $inst] 0] }
        }
        set name [string map {\\ {}} [$capture getName]]/SI
        if {![dict exists $worst $name skew]} {
            error "scan: no hold path to $name"
        }
        set skew [expr {[dict get $worst $name skew] - [early_clock_arrival $launch]}]
        lappend all_skews $skew
        if {[dict get $leaves $launch] ne [dict get $leaves $capture]} {
            incr crossing
            lappend crossing_skews $skew
        }
        if {[dict get $worst $name slack] < 0} { incr missing }
    }
    set line [format "%s: %d links, %d across main leaves; fast skew median %.1f max %.1f ps, across leaves median %.1f max %.1f ps; %d miss hold" \
        $label [llength $links] $crossing [percentile $all_skews 0.5] [percentile $all_skews 1.0] \
        [percentile $crossing_skews 0.5] [percentile $crossing_skews 1.0] $missing]
    puts "scan: $line"
    set channel [open $file a]
    puts $channel $line
    close $channel
}

# A chain's run of this level's flops: the net that feeds its first scan input and its flops in order
proc scan_segments {} {
    global scan_chains
    set block [ord::get_db_block]
    set segments {}
    foreach index [dict keys $scan_chains] {
        set net [net_of_bterm $block scan_in\[$index\]]
        set flops {}
        while 1 {
            lassign [scan_next $net 0] kind object
            if {$kind eq "flop"} {
                lappend flops $object
                set net [[$object findITerm QN] getNet]
                continue
            }
            if {[llength $flops]} {
                lappend segments [list $index [[[lindex $flops 0] findITerm SI] getNet] $flops]
                set flops {}
            }
            if {$kind eq "port"} break
            lassign $object inst pin
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
    }
    return $segments
}

# Flops in a path by place, each next the nearest of those left, from the given point
proc nearest_path {flops point} {
    set left {}
    foreach inst $flops {
        dict set left $inst [inst_center $inst]
    }
    set order {}
    while {[dict size $left]} {
        lassign $point x y
        set best {}
        set best_distance 0
        dict for {inst center} $left {
            set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
            if {![llength $best] || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set point [dict get $left $best]
        dict unset left $best
    }
    return $order
}

proc mean {values} {
    expr {[::tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Groups of items under a key, ordered latest first by the mean arrival of their flops
proc latest_first {groups arrivals} {
    set keyed {}
    dict for {key members} $groups {
        lappend keyed [list [mean [lmap inst $members { dict get $arrivals $inst }]] $key]
    }
    lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }
}

proc leaf_order {flops point} {
    set main_leaves {}
    set arrivals {}
    set leaf_nets {}
    foreach inst $flops {
        lassign [flop_clock_leaves $inst] main leaf
        dict lappend main_leaves $main $inst
        dict set leaf_nets $inst $leaf
        dict set arrivals $inst [early_clock_arrival $inst]
    }
    set order {}
    foreach main [latest_first $main_leaves $arrivals] {
        set by_leaf {}
        foreach inst [dict get $main_leaves $main] {
            dict lappend by_leaf [dict get $leaf_nets $inst] $inst
        }
        foreach leaf [latest_first $by_leaf $arrivals] {
            set path [nearest_path [dict get $by_leaf $leaf] $point]
            lappend order {*}$path
            set point [inst_center [lindex $path end]]
        }
    }
    return $order
}

# Repeaters that drive nothing once their scan input has left them go, and so do their nets.
proc remove_idle_repeaters {block} {
    set removed {}
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {[scan_repeater_inverts [$inst getMaster]] < 0 || [$inst isDoNotTouch]} continue
            set idle 1
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set idle 0 }
            }
            if {!$idle || ![llength $outputs]} continue
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            set again 1
        }
    }
    return $removed
}

# Where a net's driver, or its port, lies; else the fallback flop's centre
proc net_source_point {net fallback} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    inst_center $fallback
}

# Every pin but the scan inputs keeps its net through the reorder, apart from repeaters that it leaves idle.
proc functional_connections {block} {
    set connections {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "SI"} continue
            dict set connections [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL"} {
            dict set connections [list port [$bterm getName]] [[$bterm getNet] getName]
        }
    }
    return $connections
}

proc check_functional_connections {block before removed} {
    set after [functional_connections $block]
    set changed {}
    dict for {pin net} $before {
        if {[lindex $pin 0] in $removed} continue
        if {![dict exists $after $pin] || [dict get $after $pin] ne $net} {
            lappend changed [join $pin /]
        }
    }
    dict for {pin net} $after {
        if {![dict exists $before $pin]} {
            lappend changed [join $pin /]
        }
    }
    if {[llength $changed]} {
        error "scan: the reorder changed [llength $changed] functional connections: [lrange $changed 0 4]"
    }
}

proc reorder_scan_chains {report} {
    set block [ord::get_db_block]
    set connections [functional_connections $block]
    close [open $report w]
    estimate_parasitics -placement
    report_scan_links "by place" $report

    # Each run keeps its first net and its last flop, whose output may reach the next element through repeaters
    # that also serve its functional loads.
    set moved 0
    foreach segment [scan_segments] {
        lassign $segment index entry flops
        set last [lindex $flops end]
        set order [leaf_order [lrange $flops 0 end-1] [net_source_point $entry [lindex $flops 0]]]
        lappend order $last
        if {[lsort $order] ne [lsort $flops]} {
            error "scan: chain $index lost flops in its new order"
        }
        connect_chain $block $entry $order
        incr moved [llength $order]
    }
    set removed [remove_idle_repeaters $block]
    check_functional_connections $block $connections $removed
    puts "scan: $moved flops reordered by clock leaf, [llength $removed] idle repeaters removed"

    estimate_parasitics -placement
    report_scan_links "by leaf" $report
}
