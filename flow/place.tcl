source flow/common.tcl
open_checkpoint 2_4_pdn

# first placement
global_placement -timing_driven -density $place_density

# Each stream port that reaches exactly one register gets it beside its pin,
# fixed through the rest of global placement, so that the port paths are
# short wires and their margin does not move with the placement. An output
# decoded from a few registers (par_ready) gets them in a row beside its pin.
source flow/port_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set registers_of_port {}
foreach pair [port_registers] {
  dict lappend registers_of_port {*}$pair
}
set held_registers {}
dict for {port registers} $registers_of_port {
  set registers [lsort -unique $registers]
  set output [expr {[get_property [get_ports $port] direction] eq "output"}]
  if {[llength $registers] != 1 && !($output && [llength $registers] <= $port_register_group)} continue
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {int(round(double($pin_y - [$core yMin]) / $row_height - 0.5))}]
  set x [expr {[$core xMin] + int(round($port_register_inset * $dbu / $site_width)) * $site_width}]
  foreach register $registers {
    set inst [$block findInst $register]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
    incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
}
puts "placement: [llength $held_registers] port registers beside their pins"

# The input port registers take the SLVT flop, whose setup at SS is about
# 14 ps shorter than the RVT one's, because their paths start at the port
# budget and most of them carry hold padding for the fast corner.
set port_flops 0
foreach pair [port_registers] {
  lassign $pair port register
  if {[get_property [get_ports $port] direction] ne "input"} continue
  set inst [$block findInst $register]
  set name [[$inst getMaster] getName]
  set fast_name [regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$port_register_flavor"]
  if {$fast_name eq $name} continue
  $inst swapMaster [[ord::get_db] findMaster $fast_name]
  incr port_flops
}
puts "placement: $port_flops input port registers take the $port_register_flavor flop"

# scan chains by placement
set scan_chain_file $build/scan_chains.txt
source_hook flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/3_place_slack.rpt
report_tns >> $build/3_place_slack.rpt
report_design_area >> $build/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/3_place_paths.rpt

save_checkpoint 3_place
write_def $build/3_place.def
