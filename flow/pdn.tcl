source flow/common.tcl
open_checkpoint 2_3_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# rails on M1 and M2, fed by via stacks from the M9 straps above them
lassign $strap_layers lower_strap upper_strap
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $upper_strap
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $upper_strap -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $upper_strap]

# SRAM grids
# M8 runs parallel to the rails and would cut off every rail of the other net under a
# strap, so M8 straps lie over the SRAMs only and reach halfway to a neighbour in the
# same row, which joins them across a bank and lets them cross M9 straps of both nets
proc neighbour_gaps {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left 0
  set right 0
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    set gap_left [expr {([$box xMin] - [$other_box xMax]) / double($dbu)}]
    set gap_right [expr {([$other_box xMin] - [$box xMax]) / double($dbu)}]
    if {$gap_left >= 0 && $gap_left <= $::pin_channel} { set left [expr {$gap_left / 2}] }
    if {$gap_right >= 0 && $gap_right <= $::pin_channel} { set right [expr {$gap_right / 2}] }
  }
  list $left $right
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [neighbour_gaps $inst] left right
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} pattern
  define_pdn_grid -name $name -macro -instances [list "^$pattern\$"] \
    -voltage_domains CORE -halo [list $left 0 $right 0]
  add_pdn_stripe -grid $name -layer $lower_strap -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing $strap_spacing
  add_pdn_connect -grid $name -layers [list M4 $lower_strap]
  add_pdn_connect -grid $name -layers $strap_layers -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn
write_def $build/2_4_pdn.def
