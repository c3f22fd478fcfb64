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
# chain's port index and clock; a clock's flops are shared out among its chains in strips from west to east,
# in equal numbers. Within a strip the chain runs south through the west half and back north through the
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

proc stitch_scan_chains {} {
    global scan_chains scan_chain_tail_exclude
    set block [ord::get_db_block]

    # Chains by clock
    set ports {}
    dict for {index clock} $scan_chains {
        dict lappend ports $clock $index
    }

    set stitched 0
    dict for {clock indices} $ports {
        set flops [scan_flops_of_clock $clock]
        set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] 0] $inst }]]
        set count [llength $indices]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set end [expr {($chain + 1) * [llength $by_x] / $count}]
            set group [lmap entry [lrange $by_x $start [expr {$end - 1}]] { lindex $entry 1 }]
            set start $end
            set order [chain_order $group]

            # No chain ends on a synchronizer's stage: those go to the front of the chain instead.
            set tail {}
            while {[llength $order]} {
                set last [lindex $order end]
                set excluded 0
                foreach pattern $scan_chain_tail_exclude {
                    if {[string match $pattern [$last getName]]} { set excluded 1 }
                }
                if {!$excluded} break
                set tail [linsert $tail 0 $last]
                set order [lrange $order 0 end-1]
            }
            set order [concat $tail $order]

            set index [lindex $indices $chain]
            set previous [net_of_bterm $block scan_in\[$index\]]
            foreach inst $order {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                set previous [flop_output_net $block $inst]
            }
            free_scan_output $block scan_out\[$index\]
            [$block findBTerm scan_out\[$index\]] connect $previous
            puts "scan: chain $index on $clock, [llength $order] flops"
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
# with its own record.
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
    puts $channel "# polarities after a block count from the block's scan output."
    puts $channel [join $lines \n]
    close $channel
    puts "scan: chains of [join $lengths {, }] flops written to $file"
    return $lengths
}
