set_units -time ps -capacitance fF
create_clock -name clk -period 666.67 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 267 [get_ports in_valid]
set_output_delay {*}$core -max 267 [get_ports in_ready]
