# layout, parasitics and activity of one sign-off power run
set run $::env(BREAKDOWN_RUN)

# the SRAM models that the run wrote give their clock pins' load
foreach library [concat $::env(BREAKDOWN_LIBS) [lsort [glob -nocomplain $run/power/macro*.lib]]] {
  read_liberty $library
}
read_db $run/layout/final.odb
set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set instances {}
set table [open $::env(BREAKDOWN_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict set instances $inst $power
  if {[$cell is_leaf] && [string match "*DF*" [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
# Flip-flops with every pin but the clock held still: what the clock edges draw. The duty
# is left at one half, since no pin then switches.
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin name] eq "CLK"} continue
    sta::set_power_pin_activity $pin 0 0.5
  }
}
set clock_only [dict create]
foreach inst $registers {
  dict set clock_only $inst [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}
dict for {inst power} $instances {
  set clock ""
  if {[dict exists $clock_only $inst]} { set clock [dict get $clock_only $inst] }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [lindex $power 0] [lindex $power 1] [lindex $power 2] $clock] \t]
}
close $table
puts "BREAKDOWN [dict size $instances] instances, [llength $registers] flip-flops"
