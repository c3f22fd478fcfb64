# A clock far shorter than the two cells and three inverters between a block's registers
create_clock -name clk -period 40 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
