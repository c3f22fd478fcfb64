# Two synchronous clocks with paths each way between them, and room at both ports
create_clock -name clk -period 200 [get_ports clk]
create_clock -name axi_clk -period 400 [get_ports axi_clk]
set_input_delay -clock clk -max 50 [get_ports data_in]
set_input_delay -clock clk -min 50 [get_ports data_in]
set_output_delay -clock clk -max 50 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
