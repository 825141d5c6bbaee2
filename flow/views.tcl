source flow/common.tcl

# one corner a session, or the model takes the slow clock-to-output at every corner
set corner $::env(VIEW_CORNER)
set libraries [dict create ss $slow_libs ff $fast_libs]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $build/6_final.odb

# A driving cell on the clock port would enter every arc of the model, so
# set_driving_cell is left out of the constraints that the views are timed with.
rename set_driving_cell driving_cell_for_flow
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell ""
rename driving_cell_for_flow set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set view_dir $build/views
file mkdir $view_dir
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# corner-free views, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  foreach suffix {v sdc spef} {
    file copy -force $build/6_final.$suffix $view_dir/$design.$suffix
  }
}
