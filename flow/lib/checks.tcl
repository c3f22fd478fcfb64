# A name in the constraints that matches nothing is an error of the constraints, not a warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set missing [regexp -all -line -inline {^.*not found.*$} $text]
    if {[llength $missing]} {
        error "constraints: [llength $missing] names match nothing in $sdc:\n[join $missing \n]"
    }
}

# check_setup reports each kind of gap as a line "There are N ...", then the objects, one a line. Objects
# that match a pattern of expected_gaps (a block setting) are left out, and any other gap fails the stage.
proc check_constraints {report} {
    global expected_gaps
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set file [open $report w]
    puts $file $text
    close $file
    set gaps {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {There (?:is|are) \d+ (.*)$} $line -> kind]} continue
        set object [string trim $line]
        if {$kind eq "" || $object eq ""} continue
        set expected 0
        foreach pattern [expr {[info exists expected_gaps] ? $expected_gaps : {}}] {
            if {[string match $pattern $object]} { set expected 1 }
        }
        if {!$expected} { lappend gaps "$kind: $object" }
    }
    if {[llength $gaps]} {
        error "constraints: check_setup is not clean, see $report:\n[join [lrange $gaps 0 19] \n]"
    }
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Every macro lies inside the core, on the manufacturing grid, and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [block_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box [[$inst getBBox] getBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed in place"
        }
        if {![$core contains $box]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[[lindex $macros $i] getBBox] getBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[[lindex $macros $j] getBBox] getBox]
            if {[$first overlaps $second] && [[$first intersect $second] area] > 0} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# Every supply pin of every instance is on a supply net, and each supply net forms one grid.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pins are unconnected, such as [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Routing must end clean: no violation in the router's report and no open or dead end in the wiring.
proc check_routing {report} {
    if {![file exists $report]} {
        error "routing: the router wrote no report $report"
    }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set wiring_faults [check_wiring]
    if {$violations || $wiring_faults} {
        error "routing: $violations violations and $wiring_faults wiring faults left, see $report"
    }
}
