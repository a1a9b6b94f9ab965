# Skewed clock tree, functional mode
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {qa qb}]
