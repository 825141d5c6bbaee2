set port_streams {in_valid in_data[*] in_ready par_valid par_data[*] par_ready out_valid out_data[*] out_ready}

# registers at the far end of the stream ports' paths, as {port register} pairs
proc port_registers {} {
  set pairs {}
  foreach port [get_ports $::port_streams] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set inst [get_property $end instance]
      if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
      if {[llength [get_pins -quiet [get_full_name $inst]/CLK]] == 0} continue
      lappend pairs [list [get_full_name $port] [get_full_name $inst]]
    }
  }
  return $pairs
}

# Hold buffers on the input ports' paths take the SLVT cell one size up, whose
# delay at FF is about the same and at SS 10 to 20% shorter, because the
# padding that hold needs at FF costs twice its delay at SS there.
proc port_hold_cells_to_slvt {} {
  set larger {
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_SL
  }
  set block [ord::get_db_block]
  set swapped 0
  foreach port [get_ports $::port_streams -filter "direction == input"] {
    foreach cell [get_fanout -from $port -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![dict exists $larger $name]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $name]]
      incr swapped
    }
  }
  return $swapped
}

# nets on the paths from the given input ports to their registers
proc port_path_nets {ports} {
  set nets {}
  foreach port [get_ports $ports] {
    lappend nets [get_nets -of_objects $port]
    foreach cell [get_fanout -from $port -only_cells] {
      if {[get_full_name $cell] eq "" || [get_property [get_property $cell liberty_cell] is_sequential]} continue
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -quiet -of_objects $pin]
      }
    }
  }
  lsort -unique [concat {*}$nets]
}
