# TREES
# The banks' clock pins are sinks whose timing views give their own insertion delay, so the clk tree
# reaches each bank that much earlier than the top's registers.
set srams [detach_sram_clocks]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams

# AXI CLOCK
# The clk tree waits for the banks' own trees and reaches the top's registers some 420 ps after the pin at
# the slow corner, while the tree of the 73 axi_clk registers beside their pin takes under 70 ps. A chain of
# buffers at the axi_clk pin brings its mean latency to that of clk, so that paths between the two clocks
# see no more skew than paths within one.
set ::clock_tree_built 1
delay_clock_tree axi_clk clk slow BUFx4_ASAP7_75t_L
