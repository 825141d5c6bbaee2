source flow/common.tcl
source flow/port_registers.tcl

# design with its tree, at both corners
define_corners ss ff
foreach library $slow_libs {
  read_liberty -corner ss $library
}
foreach library $fast_libs {
  read_liberty -corner ff $library
}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
choose_cells

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/5_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "global route: [port_hold_cells_to_slvt] hold buffers on input port paths take the SLVT cell"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_congestion_repair.rpt
check_placement

# ASAP7 has no antenna rules and no diode today, so a violation stops here
set antenna_violations [check_antennas -report_file $build/5_antenna_global.rpt]
if {$antenna_violations > 0} {
  if {$diode_master eq ""} {
    error "$antenna_violations antenna violations and no diode cell"
  }
  repair_antennas $diode_master -ratio_margin 30
  check_placement
}

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  save_checkpoint 5_route_failed
  error "$drc_count routing violations, see $build/5_route_drc.rpt"
}

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $build/5_route_slack.rpt
report_worst_slack -min >> $build/5_route_slack.rpt
report_tns >> $build/5_route_slack.rpt

save_checkpoint 5_route
