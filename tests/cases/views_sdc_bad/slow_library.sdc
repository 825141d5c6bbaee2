set_units -time ps -capacitance fF
create_clock -name clk -period 666.6700 [get_ports {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_input_delay 267.0000 -clock [get_clocks {clk}] -max [get_ports {in_valid}]
set_output_delay 267.0000 -clock [get_clocks {clk}] -max [get_ports {in_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {in_valid}]
