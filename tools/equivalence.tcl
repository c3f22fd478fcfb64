read_db $::env(EQUIV_LAYOUT)

# Taps and other cells without logic stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
