source [file dirname [info script]]/../lib/scan.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# BLOCK CHAINS
# SCAN_DEF_BLOCK_RECORDS pairs each block master with its chain record, which gives the bits of each
# block chain that a chain of this level crosses.
set block_lengths {}
if {[info exists ::env(SCAN_DEF_BLOCK_RECORDS)]} {
    foreach {master record} $::env(SCAN_DEF_BLOCK_RECORDS) {
        dict set block_lengths $master [block_chain_lengths $record]
    }
}

# CHAINS
# Each chain is traced from its scan_in port through buffers and inverters, as the chain record is.
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chains {}
foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "scan DEF: $port has no net"
    }
    set elements {}
    set seen {}
    while 1 {
        lassign [scan_next $net 0] kind object
        if {$kind eq "port"} break
        if {$kind eq "block"} {
            lassign $object inst pin
            set name [$inst getName]
            set out [string map {scan_in scan_out} $pin]
            set master [[$inst getMaster] getName]
            if {![dict exists $block_lengths $master $out]} {
                error "scan DEF: $port reaches $name $pin, and no chain record of $master gives its chain to $out"
            }
            set element "$name ( IN $pin ) ( OUT $out ) ( BITS [dict get $block_lengths $master $out] )"
            set net [[$inst findITerm $out] getNet]
        } else {
            set name [$object getName]
            set element "$name ( IN SI ) ( OUT QN )"
            set net [[$object findITerm QN] getNet]
        }
        if {[dict exists $seen $element]} {
            error "scan DEF: the chain from $port comes back to $name"
        }
        dict set seen $element 1
        lappend elements $element
    }

    # DEF takes at least two components in an ORDERED list.
    if {[llength $elements] < 2} {
        error "scan DEF: the chain from $port to $object has [llength $elements] elements, too few to list as ORDERED"
    }
    dict set chains $port [list $object $elements]
}
if {![dict size $chains]} {
    error "scan DEF: [$block getName] has no scan_in port"
}

# SCAN DEF
# The chains are stitched and routed, so each is one ORDERED list from its scan_in to its scan_out. Each
# chain is a partition of its own, so that no reordering tool trades flops between chains. OpenROAD's DEF
# reader stops on a chain without a partition.
set channel [open $::env(SCAN_DEF_OUTPUT) w]
puts $channel "# Written by flow/stages/scan_def.tcl from the routed database of [$block getName]"
puts $channel "VERSION 5.8 ;"
puts $channel {DIVIDERCHAR "/" ;}
puts $channel {BUSBITCHARS "[]" ;}
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $channel ""
puts $channel "SCANCHAINS [dict size $chains] ;"
dict for {port chain} $chains {
    lassign $chain stop elements
    regexp {\[(\d+)\]} $port -> index
    puts $channel "  - chain$index"
    puts $channel "    + PARTITION chain$index"
    puts $channel "    + START PIN $port"
    puts $channel "    + ORDERED"
    foreach element $elements {
        puts $channel "      $element"
    }
    puts $channel "    + STOP PIN $stop ;"
}
puts $channel "END SCANCHAINS"
puts $channel ""
puts $channel "END DESIGN"
close $channel
puts "scan DEF: [dict size $chains] chains written to $::env(SCAN_DEF_OUTPUT)"
