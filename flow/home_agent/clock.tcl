# REGISTER TREE
# The tree is built for the top's own registers alone. Left on the tree, each bank's clock pin would be
# balanced against the latest sink that the bank's slow view records (max_clock_tree_path, an SRAM clock pin
# about 38 ps behind the bank's registers), and the top's registers would wait for that pin.
set srams [detach_sram_clocks]
set banks [detach_block_clocks filter_bank]
clock_tree_synthesis -max_skew 30
attach_sram_clocks $srams

# BANK TRUNK
# The banks' pins hang on a trunk of their own, which runs along the band's south rows from the clk pin to
# u_bank3, the farthest pin, with stops above u_bank1 and u_bank3.
build_block_trunk clk $banks BUFx12f_ASAP7_75t_L
set ::clock_tree_built 1

# BANK CLOCKS
# The latest bank's registers sit behind its trunk stop by the bank's own insertion delay, which the routed
# bank's slow view gives. The top's registers are delayed to meet them, and each nearer bank's pin is then
# delayed to meet the top's registers.
set file [open $::env(FLOW_BLOCK_VIEWS)/filter_bank_insertion.txt]
set bank_insertion [dict get [read $file] clk]
close $file
puts "clock: the bank's registers sit $bank_insertion ps behind its clock pin at the slow corner"
delay_register_tree clk $banks $bank_insertion slow BUFx4_ASAP7_75t_L
foreach bank [get_cells -filter "ref_name == filter_bank"] {
    delay_block_clock [get_full_name $bank]/clk clk $bank_insertion slow BUFx4_ASAP7_75t_L
}

# AXI CLOCK
# The tree of the 73 axi_clk registers beside their pin takes under 100 ps. A chain of buffers at the axi_clk
# pin brings its mean latency to that of clk, so that paths between the two clocks see no more skew than
# paths within one.
delay_clock_tree axi_clk clk slow BUFx4_ASAP7_75t_L
