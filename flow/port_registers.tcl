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
