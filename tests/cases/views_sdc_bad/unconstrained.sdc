set_units -time ps -capacitance fF
create_clock -name clk -period 10000 [get_ports {clk}]
create_clock -name ring_clk -period 10000 [get_ports {ring_clk}]
set_input_delay 4000 -clock [get_clocks {clk}] -max [get_ports {in_valid}]
