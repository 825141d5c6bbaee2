# Failing setup endpoints at the slow corner, one line each (slack, endpoint,
# startpoint), for scripts/path_classes.py to group by unit and class.
# PATH_STAGE names the checkpoint (default 6_final), PATH_SDC the constraints
# (default the fast grade's functional mode) and PATH_REPORT the output.
source flow/common.tcl

set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "6_final"}]
set sdc [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "constraints/ilf_func_fast.sdc"}]
set out [open $::env(PATH_REPORT) w]

foreach library $slow_libs {
  read_liberty $library
}
read_db $build/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

puts $out "# stage $stage, constraints $sdc, slow corner"
puts $out [format "# worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts $out [format "%.2f\t%s\t%s" $slack $endpoint $startpoint]
}
close $out
puts "path classes: [llength $ends] failing endpoints written"
