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

# Hold at the input port registers that a repair could not mend without a
# setup miss: one hold buffer on the path a size or a flavour slower at a
# time, while the path's setup stays above the floor. A whole new buffer is up
# to 18 ps at FF where these paths lack a few.
proc upsize_port_hold_cells {ports margin floor} {
  set slower {
    HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  }
  set block [ord::get_db_block]
  set resized 0
  set ends {}
  foreach port [get_ports $ports] {
    foreach end [get_fanout -from $port -endpoints_only] {
      if {![get_property $end is_port]} { lappend ends $end }
    }
  }
  foreach end $ends {
    for {set step 0} {$step < 6} {incr step} {
      set hold [get_property [find_timing_paths -to $end -path_delay min] slack]
      if {$hold >= $margin} break
      set choice ""
      foreach cell [get_fanin -to $end -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {[dict exists $slower $name]} { set choice $inst; break }
      }
      if {$choice eq ""} break
      set old [[$choice getMaster] getName]
      $choice swapMaster [[ord::get_db] findMaster [dict get $slower $old]]
      if {[get_property [find_timing_paths -to $end -path_delay max] slack] < $floor} {
        $choice swapMaster [[ord::get_db] findMaster $old]
        break
      }
      incr resized
    }
  }
  return $resized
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

  # The repairs must not hang logic or hold buffers straight on a stream
  # input's net, as a first try did on out_ready, since sign-off wants a
  # buffer between every port and its logic.
  set port_nets [get_nets -of_objects [get_ports $port_streams -filter "direction == input"]]
  set port_buffer_master BUFx6f_ASAP7_75t_SL
  set_dont_touch $port_nets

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
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    puts "eco: [port_hold_cells_to_slvt] hold buffers on input port paths take the SLVT cell"
    repair_timing -hold -hold_margin $hold_margin
  }
  # The parameter paths cannot meet both goals at 1.7 GHz (Clocking, Closing
  # at 1.7 GHz), so hold is met there at up to 20 ps of setup, which leaves
  # the 1.5 GHz grade 58 ps, and a last repair takes what remains. Sign-off
  # read their hold 4.3 ps below this extraction (r27), hence the 5 ps more.
  puts "eco: [upsize_port_hold_cells {in_valid in_data[*] par_valid par_data[*]} [expr {$hold_margin + 5}] -20] hold buffers on input port paths made slower"
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

  # Sign-off's extraction read hold at FF up to 2.2 ps below this one on the
  # out_ready paths (r27), so everything but the other stream inputs' paths,
  # whose setup a wider margin would break at 1.7 GHz, is repaired again to
  # 3 ps above the goal.
  set eco_hold_margin [expr {$hold_margin + 3}]
  set kept_nets [port_path_nets {in_valid in_data[*] par_valid par_data[*]}]
  set_dont_touch $kept_nets
  repair_timing -hold -hold_margin $eco_hold_margin
  unset_dont_touch $kept_nets
  unset_dont_touch $port_nets

  # an input that an earlier stage's repair left driving logic gets its
  # buffer back
  foreach net $port_nets {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    set cell [get_property [get_property [lindex $loads 0] instance] liberty_cell]
    if {[llength $loads] > 1 || ![get_property $cell is_buffer]} {
      insert_buffer -net $net -buffer_cell $port_buffer_master
      puts "eco: [get_full_name $net] gets a buffer before its [llength $loads] loads"
    }
  }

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
