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
