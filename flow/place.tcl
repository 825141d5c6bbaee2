source flow/common.tcl
open_checkpoint 2_4_pdn

# first placement
global_placement -timing_driven -density $place_density

# Each stream port that reaches exactly one register gets it beside its pin,
# fixed through the rest of global placement, so that the port paths are
# short wires and their margin does not move with the placement.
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
  if {[llength [lsort -unique $registers]] != 1} continue
  set inst [$block findInst [lindex $registers 0]]
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {int(round(double($pin_y - [$core yMin]) / $row_height - 0.5))}]
  set x [expr {[$core xMin] + int(round($port_register_inset * $dbu / $site_width)) * $site_width}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend held_registers $inst
}
puts "placement: [llength $held_registers] port registers beside their pins"

# A stream input that enables a clock gate meets the gate well ahead of the
# mean arrival, so such gates take the SLVT cell, whose setup at SS is about
# 23 ps shorter than that of the RVT one that synthesis infers.
set port_gates {}
foreach port [get_ports $port_streams -filter "direction == input"] {
  foreach end [get_fanout -from $port -endpoints_only] {
    if {[get_property $end is_port]} continue
    set inst [get_property $end instance]
    if {[get_property [get_property $inst liberty_cell] name] eq $clock_gate_master} {
      lappend port_gates [get_full_name $inst]
    }
  }
}
set port_gates [lsort -unique $port_gates]
set fast_gate [[ord::get_db] findMaster $port_clock_gate_master]
foreach name $port_gates {
  [$block findInst $name] swapMaster $fast_gate
}
puts "placement: [llength $port_gates] clock gates enabled from stream inputs take $port_clock_gate_master"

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
