# Utilization counts cells, taps and macros over the core, as sign-off does; filler cells count in neither.
proc stage_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    set cells 0
    set slvt 0
    set scan 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match TAPCELL* $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
        if {[string match SDF* $name]} { incr scan }
        if {[regexp {^DFF[^A]|^SDF} $name]} { incr flops }
    }
    dict create cells $cells slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] \
        scan_pct [expr {100.0 * $scan / max($flops, 1)}] flops $flops \
        utilization_pct [expr {100.0 * $used / $core_area}] \
        wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc report_stage {stage} {
    global flow_reports
    set figures [stage_figures]
    set file [open $flow_reports/${stage}_figures.txt w]
    dict for {key value} $figures {
        puts $file [format "%-16s %.2f" $key $value]
    }
    close $file
    puts "$stage: [dict map {key value} $figures {format %.2f $value}]"

    report_checks -path_delay max -group_path_count 10 -format end > $flow_reports/${stage}_setup_ends.txt
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $flow_reports/${stage}_setup_path.txt
    report_checks -path_delay min -digits 1 > $flow_reports/${stage}_hold_path.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/${stage}_limits.txt
}
