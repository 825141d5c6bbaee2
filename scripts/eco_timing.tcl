# Worst setup or hold slack into the replaced next-state cones of one final
# layout at one corner a session, with the functional constraints and the
# layout's own extraction. The block's worst paths are sign-off's.
source flow/common.tcl

set corner $::env(ECO_CORNER)
set cones $::env(ECO_CONES)
set out $::env(ECO_REPORT)

foreach library [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $library
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ilf_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
source $cones

set delay [dict get {ss max ff min} $corner]
set report [open $out w]
set worst {}
foreach root $eco_roots {
  lassign $root instance pin
  set path [lindex [find_timing_paths -to [get_pins "$instance/$pin"] -path_delay $delay] 0]
  set slack [expr {[get_property $path slack]}]
  lappend worst $slack
  puts $report [format "%s/%s\t%.1f" $instance $pin $slack]
}
close $report
set cone_worst [tcl::mathfunc::min {*}$worst]
puts [format "cones %s %s: worst %.1f ps over %d roots" \
  $corner [dict get {max setup min hold} $delay] $cone_worst [llength $worst]]
