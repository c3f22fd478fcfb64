# SRAM CLOCKS
# The tree builder puts SRAMs and blocks on a tree of their own, clocked well apart from the registers.
# Each SRAM's clock pin leaves its net while the tree is built. Afterwards it gets a buffer of its own, a
# copy of the nearest leaf buffer on the same parent net, so that it is clocked with the registers around
# it without loading their leaf.
proc detach_sram_clocks {} {
    global flow_memories
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $flow_memories} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        $pin disconnect
        lappend detached [list $pin $net]
    }
    return $detached
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# Nets below a clock root, through buffers and inverters, that clock registers with the root's polarity
proc register_leaf_nets {root} {
    set leaves {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_register_clock $iterm]} {
                set clocks_registers 1
                continue
            }
            set name [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $name]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $name]}]]
                }
            }
        }
        if {$clocks_registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock: [$net getName] has no driving cell"
}

proc attach_sram_clocks {detached} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry pin root
        set sram [$pin getInst]
        set leaves [register_leaf_nets $root]
        if {![llength $leaves]} {
            error "clock: no leaf net below [$root getName] for [$sram getName]"
        }
        lassign [$pin getAvgXY] found x y
        set best ""
        foreach net $leaves {
            lassign [[net_driver $net] getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }

        set leaf_buffer [[net_driver $best] getInst]
        set input ""
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set name "clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [$input getNet]
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $pin connect $net

        # Beside the leaf buffer, so that both take the parent net at the same time and the parent carries no
        # long branch. The new buffer drives the wire to the SRAM alone.
        $buffer setLocation {*}[$leaf_buffer getLocation]
        $buffer setPlacementStatus PLACED
        puts "clock: [$sram getName] on ${name}_buffer, beside [$leaf_buffer getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from it"
    }
    global_connect
}

# DELAY BUFFERS
# A clock buffer on a net takes the given loads off it, if any, and drives them on a net of its own. The net's
# name differs from the buffer's, since a parasitics reader takes NAME:NODE for a pin of an instance NAME and
# drops the net's wires.
proc insert_clock_buffer {cell name input loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_clock_buffer {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Buffers go in one at a time, each taking the loads that the loads command names, while the gap that the
# gap command measures stays open. A buffer that leaves the gap wider than it found it, however far it
# overshoots, is taken out again. The last one then takes whichever of the buffer sizes leaves the least gap,
# since one buffer's delay is over twice the 10 ps that two trees may stand apart.
proc close_clock_gap {gap_command loads_command cell name x y limit} {
    estimate_parasitics -placement
    set gap [uplevel #0 $gap_command]
    set first $gap
    set added 0
    while {$gap > 0 && $added < $limit} {
        set loads [uplevel #0 $loads_command]
        set buffer [insert_clock_buffer $cell ${name}_$added [[lindex $loads 0] getNet] $loads $x $y]
        estimate_parasitics -placement
        set next [uplevel #0 $gap_command]
        if {abs($next) >= abs($gap)} {
            remove_clock_buffer $buffer
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr added
    }
    if {$added} {
        set last [[ord::get_db_block] findInst ${name}_[expr {$added - 1}]]
        set best [$last getMaster]
        foreach size {2 3 4 4f 5 6f} {
            $last swapMaster [[ord::get_db] findMaster [regsub {x[0-9]+f?_} $cell "x${size}_"]]
            estimate_parasitics -placement
            set next [uplevel #0 $gap_command]
            if {abs($next) < abs($gap)} {
                set gap $next
                set best [$last getMaster]
            }
        }
        $last swapMaster $best
        estimate_parasitics -placement
    }
    global_connect
    list $added $first $gap
}

proc port_location {clock} {
    set block [ord::get_db_block]
    lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    list [ord::dbu_to_microns [expr {max($x, [$core xMin])}]] [ord::dbu_to_microns $y]
}

proc port_loads {clock {except {}}} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    lmap iterm [$net getITerms] { expr {[[$iterm getInst] getName] in $except ? [continue] : $iterm} }
}

# CLOCK BALANCE
# Buffers between a clock's pin and its tree delay the whole tree, until the clock's mean latency at the
# registers meets the reference clock's at the given corner.
proc delay_clock_tree {clock reference corner cell} {
    lassign [close_clock_gap \
        [list expr "\[mean_clock_arrival $reference $corner\] - \[mean_clock_arrival $clock $corner\]"] \
        [list port_loads $clock] $cell clock_${clock}_delay {*}[port_location $clock] 64] added first gap
    puts "clock: $clock delayed by $added $cell, [format %.1f $gap] ps short of $reference at the $corner corner\
        ([format %.1f $first] ps without)"
}

# The last buffer of a clock's delay chain takes whichever size leaves the least gap on the routed layout's
# parasitics, which can set two trees some ps apart that placement's estimates balanced. It returns that buffer.
proc trim_clock_tree {clock reference corner} {
    set block [ord::get_db_block]
    set last "NULL"
    for {set index 0} {[$block findInst clock_${clock}_delay_$index] ne "NULL"} {incr index} {
        set last [$block findInst clock_${clock}_delay_$index]
    }
    if {$last eq "NULL"} {
        return ""
    }
    set gap_command [list expr "\[mean_clock_arrival $reference $corner\] - \[mean_clock_arrival $clock $corner\]"]
    set gap [uplevel #0 $gap_command]
    set first $gap
    set best [$last getMaster]
    set cell [$best getName]
    foreach size {2 3 4 4f 5 6f} {
        $last swapMaster [[ord::get_db] findMaster [regsub {x[0-9]+f?_} $cell "x${size}_"]]
        set next [uplevel #0 $gap_command]
        if {abs($next) < abs($gap)} {
            set gap $next
            set best [$last getMaster]
        }
    }
    $last swapMaster $best
    puts "clock: [$last getName] is [$best getName], $clock [format %.1f $gap] ps short of $reference at the\
        $corner corner ([format %.1f $first] ps as it came)"
    return [$last getName]
}

# BLOCK CLOCKS
# The arrival of a clock's rising edge at a pin at one corner, midway between early and late, as the mean
# clock arrival takes it at the registers
proc pin_clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "clock: no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# The blocks' clock pins leave the clock net while the tree is built, and a trunk of their own feeds them
# afterwards.
proc detach_block_clocks {master} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq "NULL"} continue
        $pin disconnect
        lappend detached $pin
    }
    return $detached
}

# The trunk is a chain of buffers from the clock pin to the farthest block's clock pin, with a stop 3 um above
# every second pin counted back from the farthest. A pin between two stops hangs on the wire that passes it.
# At the slow corner a buffer costs more than 100 um of wire, so each hop spans two blocks.
proc build_block_trunk {clock pins cell} {
    set block [ord::get_db_block]
    set buffer [insert_clock_buffer $cell clock_${clock}_trunk_root [[$block findBTerm $clock] getNet] {} \
        {*}[port_location $clock]]
    set ordered [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]} }}} $pins]
    set stop 0
    foreach pin $ordered {
        set net [[$buffer findITerm Y] getNet]
        if {([llength $ordered] - [lsearch $ordered $pin]) % 2} {
            lassign [$pin getAvgXY] found x y
            set buffer [insert_clock_buffer $cell clock_${clock}_trunk_$stop $net {} [ord::dbu_to_microns $x] \
                [expr {[ord::dbu_to_microns $y] + 3.0}]]
            set net [[$buffer findITerm Y] getNet]
            incr stop
        }
        $pin connect $net
    }
    global_connect
}

# The latest mean arrival at any block's registers, which sit the given insertion delay behind its pin
proc latest_block_registers {clock pins insertion corner} {
    set latest 0.0
    foreach pin $pins {
        set arrival [pin_clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $clock $corner]
        set latest [expr {max($latest, $arrival + $insertion)}]
    }
    return $latest
}

# The register tree's root leaves the clock pin for the latest trunk stop that its registers can wait for, so
# that they share the trunk with the blocks as far as that stop. Buffers beside the root then delay them until
# they meet the latest block's registers.
proc trunk_stop_loads {net} {
    lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        expr {![$iterm isInputSignal] || [string match clock_*_trunk_* [$inst getName]] ||
            [[$inst getMaster] isBlock] ? [continue] : $iterm}
    }
}

proc delay_register_tree {clock pins insertion corner cell} {
    set block [ord::get_db_block]
    set roots [port_loads $clock clock_${clock}_trunk_root]
    set gap_command [list expr \
        "\[latest_block_registers $clock [list $pins] $insertion $corner\] - \[mean_clock_arrival $clock $corner\]"]
    set stops [list [$block findInst clock_${clock}_trunk_root]]
    for {set index 0} {[$block findInst clock_${clock}_trunk_$index] ne "NULL"} {incr index} {
        lappend stops [$block findInst clock_${clock}_trunk_$index]
    }

    # Each stop is tried in turn, from the pin outwards, while the registers still come no later than the
    # latest block's.
    set chosen ""
    foreach stop $stops {
        foreach iterm $roots {
            $iterm disconnect
            $iterm connect [[$stop findITerm Y] getNet]
        }
        estimate_parasitics -placement
        if {[uplevel #0 $gap_command] < 0} break
        set chosen $stop
    }
    set net [expr {$chosen eq "" ? [[$block findBTerm $clock] getNet] : [[$chosen findITerm Y] getNet]}]
    foreach iterm $roots {
        $iterm disconnect
        $iterm connect $net
    }
    set name [expr {$chosen eq "" ? "the pin" : [$chosen getName]}]
    lassign [lmap value [[[lindex $roots 0] getInst] getLocation] { ord::dbu_to_microns $value }] x y
    lassign [close_clock_gap $gap_command [list trunk_stop_loads $net] $cell clock_${clock}_tree_delay $x $y 16] \
        added first gap
    puts "clock: the $clock registers on $name, delayed by $added $cell, [format %.1f $gap] ps before the latest\
        block's registers at the $corner corner ([format %.1f $first] ps without buffers)"
}

# Buffers between a block's clock pin and its trunk stop delay the block's registers, until they meet this
# level's own registers.
proc delay_block_clock {pin clock insertion corner cell} {
    regexp {^(.*)/([^/]+)$} $pin -> instance terminal
    set inst [[ord::get_db_block] findInst $instance]
    set iterm [$inst findITerm $terminal]
    lassign [$iterm getAvgXY] found x
    set y [[$inst getBBox] yMax]
    lassign [close_clock_gap \
        [list expr "\[mean_clock_arrival $clock $corner\] - \[pin_clock_arrival \[get_pins $pin\] $clock $corner\] - $insertion"] \
        [list list $iterm] $cell clock_[regsub -all {[^A-Za-z0-9]+} $instance _]_delay \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 8] added first gap
    puts "clock: $pin delayed by $added $cell, its registers [format %.1f $gap] ps before this level's at the\
        $corner corner ([format %.1f $first] ps without)"
}
