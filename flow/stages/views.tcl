source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/../lib/checks.tcl

set_thread_count $::env(FLOW_THREADS)
read_platform_timing slow
read_db $::env(FLOW_INPUT)

# NETLIST WITH PHYSICAL CELLS
# Taps and fillers have only supply pins, so the netlist that keeps them keeps the supplies too.
if {[info exists ::env(VIEWS_NETLIST)]} {
    write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
}

# CONSTRAINTS OF ONE MODE
# Sign-off writes the constraints that it timed in ns and fF, while the libraries count in ps and fF. They are
# read in sign-off's units, which also finds every name in this layout, and written in the libraries' units.
if {[info exists ::env(VIEWS_SDC)]} {
    set_cmd_units -time ns -capacitance fF
    read_constraints $::env(VIEWS_SDC)
    set_cmd_units -time ps -capacitance fF
    write_sdc -no_timestamp $::env(VIEWS_SDC_OUTPUT)
}
