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

# CLOCK BALANCE
# Buffers between a clock's pin and its tree delay the whole tree. They are added until the clock's mean
# latency at the registers comes within half a buffer's delay of the reference clock's, at the given corner.
proc delay_clock_tree {clock reference corner cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {max($x, [$core xMin])}]

    set added 0
    set step 0.0
    while 1 {
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}]
        if {$added} {
            set step [expr {($first_gap - $gap) / $added}]
        }
        if {$gap < $step / 2 || ($added && $step <= 0) || $added >= 64} break
        if {!$added} {
            set first_gap $gap
        }

        # The new buffer takes the pin's net and drives the rest of the clock on a net of its own.
        set input [$port getNet]
        set buffer [odb::dbInst_create $block $master "clock_${clock}_delay_$added"]
        set output [odb::dbNet_create $block "clock_${clock}_delayed_$added"]
        $output setSigType CLOCK
        foreach iterm [$input getITerms] {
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
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    puts "clock: $clock delayed by $added $cell, [format %.1f $gap] ps short of $reference at the $corner corner"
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

# Buffers between a block's clock pin and its tree net delay the block's registers, which sit the given
# insertion delay behind the pin. They are added until those registers' mean arrival comes within half a
# buffer's delay of the mean at this level's own registers, at the given corner.
proc delay_block_clock {pin clock insertion corner cell} {
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} $pin -> instance terminal
    set inst [$block findInst $instance]
    set iterm [$inst findITerm $terminal]
    lassign [$iterm getAvgXY] found x
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$inst getBBox] yMax]]]
    estimate_parasitics -placement
    set reference [mean_clock_arrival $clock $corner]

    set added 0
    set step 0.0
    while 1 {
        estimate_parasitics -placement
        set gap [expr {$reference - [pin_clock_arrival [get_pins $pin] $clock $corner] - $insertion}]
        if {$added} {
            set step [expr {($first_gap - $gap) / $added}]
        } else {
            set first_gap $gap
        }
        if {$gap < $step / 2 || ($added && $step <= 0) || $added >= 8} break

        # Each new buffer goes between the last one and the pin, just above the block's north edge, where its
        # pins lie.
        set name "clock_[regsub -all {[^A-Za-z0-9]+} $instance _]_delay_$added"
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location -buffer_name $name \
            -net_name $name
        set net [$iterm getNet]
        $net setSigType CLOCK
        [[net_driver $net] getInst] setPlacementStatus PLACED
        incr added
    }
    puts "clock: $pin delayed by $added $cell, its registers [format %.1f $gap] ps before this level's at the\
        $corner corner ([format %.1f $first_gap] ps without)"
}
