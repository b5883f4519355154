# Clock chain case, functional mode
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports data_in]
set_output_delay -clock core_clk 0 [get_ports data_out]
