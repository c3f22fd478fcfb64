# SETUP
# Repair aims past each setup check by a margin, since it stops at the first slack that meets its aim and
# leaves nothing for the difference between the flow's parasitics and sign-off's.
set setup_margin 60

proc repair_setup {} {
    global setup_margin
    repair_timing -setup -setup_margin $setup_margin
}

# HOLD BUFFERS
# The repair's buffer limit is stated here rather than left to its default, and a repair that reaches it
# fails the stage: the limit counts every buffer that the stage's session has inserted.
set hold_buffer_percent 20

proc hold_buffers {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }
}

proc repair_hold {stage args} {
    global hold_margin hold_buffer_percent flow_reports
    if {![info exists ::hold_buffers_at_open]} {
        error "repair_hold: the stage did not count its hold buffers when it opened"
    }
    set limit [expr {int($hold_buffer_percent * [llength [[ord::get_db_block] getInsts]] / 100.0)}]
    set before [llength [hold_buffers]]
    allow_delay_cells 1
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$args
    allow_delay_cells 0
    set after [llength [hold_buffers]]
    set session [expr {$after - $::hold_buffers_at_open}]
    set line [format "%s: %d hold buffers inserted, %d in this session against a limit of %d (%d%%), worst hold %.1f ps" \
        $stage [expr {$after - $before}] $session $limit $hold_buffer_percent [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts "hold repair: $line"
    set channel [open $flow_reports/${stage}_hold_repair.txt w]
    puts $channel $line
    close $channel
    if {$session >= $limit} {
        error "hold repair stopped at its limit of $limit buffers in the $stage stage"
    }
}

# Each hold buffer by what it finally drives through repeaters: scan inputs alone, or functional ends. A buffer
# whose worst hold path starts and ends on different clocks (clk and axi_clk at the top, which repair holds apart
# by the clock offset's uncertainty) is counted apart.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set trees {}
    foreach clock [all_clocks] {
        set queue [list [[$block findBTerm [get_name $clock]] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $trees [$net getName]]} continue
            dict set trees [$net getName] [get_name $clock]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $trees
}

proc pin_clock {trees pin} {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} { return "" }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $trees [[$iterm getNet] getName]]} {
            return [dict get $trees [[$iterm getNet] getName]]
        }
    }
    return ""
}

proc report_hold_buffers {stage} {
    global flow_reports
    set kinds {scan 0 functional 0 crossing 0}
    set trees [clock_tree_nets]
    foreach inst [hold_buffers] {
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set path [lindex [find_timing_paths -path_delay min -sort_by_slack \
            -through [get_pins [$inst getName]/[[$input getMTerm] getName]]] 0]
        if {$path ne ""} {
            set launch [pin_clock $trees [get_property $path startpoint]]
            set capture [pin_clock $trees [get_property $path endpoint]]
            if {$launch ne "" && $capture ne "" && $launch ne $capture} {
                dict incr kinds crossing
                continue
            }
        }
        set scan 0
        set functional 0
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { set functional 1 }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set next [$load getInst]
                    set master [$next getMaster]
                    if {![$master isBlock] && [regexp {^(BUF|INV|HB\d)} [$master getName]]} {
                        lappend queue $next
                    } elseif {[string match SDF* [$master getName]] && [[$load getMTerm] getName] eq "SI"} {
                        set scan 1
                    } else {
                        set functional 1
                    }
                }
            }
        }
        dict incr kinds [expr {$functional ? "functional" : "scan"}]
    }
    set line "$stage: [llength [hold_buffers]] hold buffers, [dict get $kinds scan] on scan inputs alone,\
        [dict get $kinds functional] on functional ends, [dict get $kinds crossing] between clocks"
    puts "hold buffers: $line"
    set channel [open $flow_reports/${stage}_hold_buffers.txt w]
    puts $channel $line
    close $channel
}
