# Test input of the idle power check
create_clock -name clk -period 953.674 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {en d*}]
set_output_delay 100 -clock clk [get_ports q*]
