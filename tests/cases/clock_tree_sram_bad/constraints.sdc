# Clock and ports of the buffered registers, in ps
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q*]
