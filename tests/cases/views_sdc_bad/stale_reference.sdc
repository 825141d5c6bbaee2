set_units -time ps -capacitance fF
create_clock -name clk -period 666.67 [get_ports {clk}]
create_clock -name ring_clk -period 10000 [get_ports {ring_clk}]
set_input_delay 267 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_window.u_gone.value[3]$_DFF_P_/CLK}] [get_ports {in_valid}]
set_output_delay 267 -clock [get_clocks {clk}] -max [get_ports {in_ready}]
