# Clock and ports of the string of buffers, in ps
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q*]

# Clock-path slew limit that the last buffer misses
set_max_transition -clock_path 5 [get_clocks core_clk]
