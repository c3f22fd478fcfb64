# TREES
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams
set ::clock_tree_built 1

# BANK CLOCKS
# The tree builder balances each bank's clock pin against the max_clock_tree_path of the bank's slow view,
# about 260 ps, which is the bank's latest sink: an SRAM clock pin up to 34 um from its leaf buffer. The
# bank's registers sit farther behind the pin on average, so the tree alone clocks them some 35 ps before
# the top's. Buffers ahead of each bank's pin take that back. The bank's own views give its registers' mean
# insertion delay at the slow corner, so a change to the bank's tree reaches these buffers.
set file [open $::env(FLOW_BLOCK_VIEWS)/filter_bank_insertion.txt]
set bank_insertion [dict get [read $file] clk]
close $file
puts "clock: the bank's registers sit $bank_insertion ps behind its clock pin at the slow corner"
foreach bank [get_cells -filter "ref_name == filter_bank"] {
    delay_block_clock [get_full_name $bank]/clk clk $bank_insertion slow BUFx4_ASAP7_75t_L
}

# AXI CLOCK
# The clk tree waits for the banks' own trees and reaches the top's registers some 420 ps after the pin at
# the slow corner, while the tree of the 73 axi_clk registers beside their pin takes under 70 ps. A chain of
# buffers at the axi_clk pin brings its mean latency to that of clk, so that paths between the two clocks
# see no more skew than paths within one.
delay_clock_tree axi_clk clk slow BUFx4_ASAP7_75t_L
