source flow/common.tcl
open_checkpoint 2_3_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M8 runs along the rails, and the grid generator stacks no via through a layer of its
# own grid, so the rails reach M8 through narrow M5 straps rather than M9 stacks
lassign $strap_layers lower_strap upper_strap
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $upper_strap
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $rail_strap_layer -width $rail_strap_width -pitch $rail_strap_pitch \
  -offset $rail_strap_offset
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing $strap_spacing
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $rail_strap_layer]
add_pdn_connect -grid core -layers [list $rail_strap_layer $lower_strap] -cut_pitch $strap_cut_pitch \
  -max_rows $stack_max_rows
add_pdn_connect -grid core -layers $strap_layers -cut_pitch $strap_cut_pitch

# SRAM grids
# M5 straps cross the M4 supply pins and join the M8 straps above
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} pattern
  define_pdn_grid -name $name -macro -instances [list "^$pattern\$"] -voltage_domains CORE
  add_pdn_stripe -grid $name -layer $rail_strap_layer -width $rail_strap_width -pitch $rail_strap_pitch \
    -offset $rail_strap_offset
  add_pdn_connect -grid $name -layers [list M4 $rail_strap_layer]
  add_pdn_connect -grid $name -layers [list $rail_strap_layer $lower_strap] -cut_pitch $strap_cut_pitch \
    -max_rows $stack_max_rows
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn
write_def $build/2_4_pdn.def
