set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# scan mode
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$scan_mode eq "shift"} {
  # shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {$scan_mode eq "func"} {
  # functional mode: the scan muxes select the data inputs
  set_case_analysis 0 [get_ports scan_en]
  # with scan_en low no register reads scan_in, and the tester holds it low
  set_case_analysis 0 $scan_inputs
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {in_ready par_ready out_valid out_data[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 10 $scan_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# deblocked samples
set_input_delay {*}$core -max 267 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 267 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# parameter stream
set_input_delay {*}$core -max 367 [get_ports {par_valid par_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {par_valid par_data[*]}]
set_output_delay {*}$core -max 367 [get_ports par_ready]
set_output_delay {*}$core -min 0 [get_ports par_ready]

# filtered samples
set_output_delay {*}$core -max 300 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core -max 300 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains
# chain 7 runs on ring_clk and the other seven on clk, so no chain crosses a domain
if {$scan_mode eq "shift"} {
  set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$core -max 4000 $core_chains
  set_input_delay {*}$core -min 0 $core_chains
  set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
  set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_output_delay {*}$core -max 4000 $core_chains
  set_output_delay {*}$core -min 0 $core_chains
  set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
} elseif {$scan_mode eq "func"} {
  # in functional mode scan_out shows a chain's last flop, which nothing outside samples,
  # so it gets the loop filter's output budget
  set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_output_delay {*}$core -max 300 $core_chains
  set_output_delay {*}$core -min 0 $core_chains
  set_output_delay {*}$ring -max 300 [get_ports {scan_out[7]}]
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
} else {
  # the flow repairs hold at the chain ends as shift needs it; their setup belongs to shift alone
  set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$core -min 0 $core_chains
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
  set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_output_delay {*}$core -min 0 $core_chains
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
}

# resets
# the crossing bound is one functional core period of the grade (the entry SDC sets it;
# shift keeps the 1.5 GHz grade's)
if {![info exists crossing_bound]} {
  set crossing_bound 666.67
}
# both resets are asynchronous and enter three-stage synchronizers, so they are bounded
# to one functional core period in every mode and have no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# every crossing ends in a two-stage synchronizer or is held stable by the synchronized
# four-phase handshake, so each direction is bounded to one core period without a hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
