# Power of a saved stage before routing, with the activity of a sign-off power
# run, as the same instance table that power_breakdown.tcl writes. Registers and
# clock gates keep their names from synthesis on, so the run's activity lands on
# them, and the tree and the logic between them take it from their inputs.
source flow/common.tcl

set stage $::env(ESTIMATE_STAGE)
set run $::env(ESTIMATE_RUN)
set out $::env(ESTIMATE_TABLE)

foreach library [concat $::env(ESTIMATE_LIBS) [lsort [glob $run/power/macro*.lib]]] {
  read_liberty $library
}
read_db $build/$stage.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The run's activity file sets pins by the timer's inner commands, given here by
# public ones. Its densities are per second, the command's per ns.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $run/activity/activity.tcl

# the netlist that the split reads
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out.v

set instances {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  dict set instances $inst [sta::instance_power $inst [sta::cmd_scene]]
  if {[string match "*DF*" [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}

# flip-flops with every pin but the clock held still
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin name] eq "CLK"} continue
    ::sta::set_power_pin_activity $pin 0 0.5
  }
}
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w"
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
puts "ESTIMATE [dict size $instances] instances, [llength $registers] flip-flops"
