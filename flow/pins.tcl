source flow/common.tcl
open_checkpoint 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# pin order
set west {}
set south {}
set order [open $pin_order_file]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge name
  lappend $edge $name
}
close $order

# west edge, north to south over the whole core height
set track 0.048
set pitch [expr {floor(($core_top - $core_bottom) / [llength $west] / $track) * $track}]
set y [expr {$core_top - (($core_top - $core_bottom) - ([llength $west] - 1) * $pitch) / 2}]
foreach name $west {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# south edge, west to east in the strip west of the chroma bank
set strip_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin] + $dbu && [$box xMin] < $strip_right} { set strip_right [$box xMin] }
}
set strip_right [expr {$strip_right / double($dbu) - $pin_channel}]
set pitch [expr {min($south_pin_pitch_max, floor(($strip_right - $core_left) / [llength $south] / $track) * $track)}]
set x [expr {$core_left + $pitch / 2}]
foreach name $south {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

save_checkpoint 2_3_pins
