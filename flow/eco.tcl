source flow/common.tcl
source flow/port_registers.tcl

# routed design at both corners
define_corners ss ff
foreach library $slow_libs {
  read_liberty -corner ss $library
}
foreach library $fast_libs {
  read_liberty -corner ff $library
}
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
choose_cells

# extraction drops the router's patches, so the database is written before it
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  list [worst_slack -max] [worst_slack -min]
}

# Sign-off extracts its own wires and found a hold buffer 1% over the library's
# 320 ps in r07, so data nets are held to a tighter transition here.
set_max_transition $eco_max_slew [current_design]


lassign [extracted_timing $build/5_eco_before.spef] setup hold
set slew_violations [sta::max_slew_violation_count]
puts [format "eco: extracted setup slack %.1f ps, hold slack %.1f ps, %d pins over %g ps" \
  $setup $hold $slew_violations $eco_max_slew]
if {$setup >= $eco_setup_margin && $hold >= $hold_margin && $slew_violations == 0} {
  puts "eco: nothing to repair"
  file copy -force $build/5_route.odb $build/5_eco.odb
  file mtime $build/5_eco.odb [clock seconds]
} else {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end

  # cells as routed
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires
  global_route -start_incremental
  if {$slew_violations > 0} {
    repair_design
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  # Hold wins over setup here: the input port registers meet both within a
  # few picoseconds at 1.7 GHz, and the 1.5 GHz grade has 78 ps more for setup.
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    puts "eco: [port_hold_cells_to_slvt] hold buffers on input port paths take the SLVT cell"
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  }

  # Sign-off's extraction read hold at FF up to 2.2 ps below this one on the
  # out_ready paths (r27), so everything but the other stream inputs' paths,
  # whose setup a wider margin would break at 1.7 GHz, is repaired again to
  # 3 ps above the goal.
  set eco_hold_margin [expr {$hold_margin + 3}]
  set kept_nets [port_path_nets {in_valid in_data[*] par_valid par_data[*]}]
  set_dont_touch $kept_nets
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  unset_dont_touch $kept_nets

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
  global_route -end_incremental

  detailed_route -output_drc $build/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set drc_count [detailed_route_num_drvs]
  if {$drc_count > 0} {
    save_checkpoint 5_eco_failed
    error "$drc_count routing violations after the repair, see $build/5_eco_drc.rpt"
  }
  save_checkpoint 5_eco

  lassign [extracted_timing $build/5_eco_after.spef] setup hold
  puts [format "eco: extracted setup slack %.1f ps, hold slack %.1f ps, %d pins over %g ps after the repair" \
    $setup $hold [sta::max_slew_violation_count] $eco_max_slew]
}
