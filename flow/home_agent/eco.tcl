# AXI CLOCK
# The axi_clk registers, balanced with the clk registers on placement's estimates, take the last delay buffer's
# size that brings them closest on sign-off's extraction.
set trimmed ""
eco_repair clock eval {set trimmed [trim_clock_tree axi_clk clk slow]}

# KEPT CELLS
# The banks and every cell that drives a clock net keep their masters and places; the stage stops if repair
# changes one. Repair may still buffer the nets at the banks' pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FLOW_BLOCKS)} {
        lappend eco_kept_cells [$inst getName]
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend eco_kept_cells [[$iterm getInst] getName]
        }
    }
}

set eco_kept_cells [lsearch -all -inline -not -exact $eco_kept_cells $trimmed]

# REPAIR
# As in the bank: hold buffers only where an end misses the margin, no cell moves that repair keeps, and a
# resized cell keeps its footprint.
eco_repair design repair_design
eco_repair setup repair_timing -setup -skip_cell_moves -match_cell_footprint
allow_delay_cells 1
eco_repair hold repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -match_cell_footprint
