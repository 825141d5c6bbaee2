set block [ord::get_db_block]
set scan_chain_clocks {clk 7 ring_clk 1}
if {![info exists scan_chain_file]} {
  set scan_chain_file $build/scan_chains.txt
}

proc scan_flop_master {master} {
  regexp {^SDF[HL]x[0-9]+_} [$master getName]
}

proc scan_single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# follows a net through buffers and inverters to its signal loads, SI pins aside
proc scan_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {![scan_flop_master [$inst getMaster]] && [scan_single_input_cell $inst]} {
      set loads [concat $loads [scan_net_loads [[$inst getFirstOutput] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  concat $loads [$net getBTerms]
}

# follows a net back through buffers and inverters to its source
proc scan_net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [lindex [$net getBTerms] 0]
  }
  set inst [$driver getInst]
  if {![scan_flop_master [$inst getMaster]] && [scan_single_input_cell $inst]} {
    return [scan_net_source [[$inst getFirstInput] getNet]]
  }
  return $driver
}

proc scan_span {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [dict get $unit x]
    lappend ys [dict get $unit y]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

# orders units along the bands of a region, starting at the given end
proc scan_band_order {units upward} {
  if {[llength $units] == 0} {
    return {}
  }
  lassign [scan_span $units] x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set band [expr {max(0.54, sqrt(3.0 * $width * $height / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    set row [expr {int(([dict get $unit y] - $y0) / $band)}]
    if {!$upward} {
      set row [expr {int($height / $band) - $row}]
    }
    set x [dict get $unit x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# splits units into groups of nearly equal flip-flop counts, in list order
proc scan_balanced_split {units groups} {
  set total 0
  foreach unit $units {
    incr total [llength [dict get $unit flops]]
  }
  set result {}
  set group {}
  set count 0
  set done 0
  foreach unit $units {
    set size [llength [dict get $unit flops]]
    set target [expr {double($total) * ([llength $result] + 1) / $groups}]
    if {[llength $group] > 0 && [llength $result] < $groups - 1
        && $done + $count + $size / 2.0 > $target} {
      lappend result $group
      incr done $count
      set group {}
      set count 0
    }
    lappend group $unit
    incr count $size
  }
  lappend result $group
  while {[llength $result] < $groups} {
    lappend result {}
  }
  return $result
}

proc scan_location {iterm} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  list [expr {double($x) / $microns}] [expr {double($y) / $microns}]
}

# clock domains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[scan_flop_master [$inst getMaster]]} {
    dict set scan_flops [$inst getName] {}
  }
}
set domain_of {}
foreach {clock count} $scan_chain_clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "clock $clock is not defined"
  }
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      continue
    }
    if {[dict exists $domain_of $name]} {
      error "$name is clocked by both [dict get $domain_of $name] and $clock"
    }
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
      error "$name captures on the falling edge, which the chain order does not handle"
    }
    dict set domain_of $name $clock
  }
}
foreach name [dict keys $scan_flops] {
  if {![dict exists $domain_of $name]} {
    error "scan flip-flop $name has none of the clocks $scan_chain_clocks"
  }
}

# synchronizer stages
set successor {}
set predecessor {}
dict for {name clock} $domain_of {
  set inst [$block findInst $name]
  set loads [scan_net_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {[string match "*dbBTerm*" $load] || [[$load getMTerm] getName] ne "D"} {
    continue
  }
  set next [[$load getInst] getName]
  if {[dict exists $domain_of $next] && [dict get $domain_of $next] eq $clock && $next ne $name} {
    dict set successor $name $next
    dict set predecessor $next $name
  }
}

set segments {}
set in_segment {}
dict for {name clock} $domain_of {
  if {![dict exists $successor $name] || [dict exists $predecessor $name]} {
    continue
  }
  set source [scan_net_source [[[$block findInst $name] findITerm D] getNet]]
  if {[string match "*dbBTerm*" $source]} {
    set foreign 1
  } elseif {$source eq "" || $source eq "NULL"} {
    set foreign 0
  } else {
    set source_name [[$source getInst] getName]
    set foreign [expr {[dict exists $domain_of $source_name]
                       && [dict get $domain_of $source_name] ne $clock}]
  }
  if {!$foreign} {
    continue
  }
  set stages [list $name]
  while {[dict exists $successor [lindex $stages end]]} {
    set next [dict get $successor [lindex $stages end]]
    if {$next in $stages} {
      break
    }
    lappend stages $next
  }
  foreach stage $stages {
    dict set in_segment $stage 1
  }
  lappend segments $stages
}

# units in place
proc scan_unit {flops} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach name $flops {
    lassign [scan_location [[$block findInst $name] findITerm QN]] fx fy
    set x [expr {$x + $fx / [llength $flops]}]
    set y [expr {$y + $fy / [llength $flops]}]
  }
  dict create flops $flops x $x y $y
}

set units_of {}
foreach stages $segments {
  dict lappend units_of [dict get $domain_of [lindex $stages 0]] [scan_unit $stages]
}
dict for {name clock} $domain_of {
  if {![dict exists $in_segment $name]} {
    dict lappend units_of $clock [scan_unit [list $name]]
  }
}

# chains by location
set chain_index 0
set chains {}
foreach {clock count} $scan_chain_clocks {
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    set port_in [$block findBTerm "scan_in\[[expr {$chain_index + $i}]\]"]
    set port_out [$block findBTerm "scan_out\[[expr {$chain_index + $i}]\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      error "scan ports of chain [expr {$chain_index + $i}] are missing"
    }
    set x [expr {$chain_index + $i}]
    if {[$port_in getFirstPinPlacementStatus] ne "NONE"} {
      lassign [$port_in getFirstPinLocation] found px py
      set x [expr {double($px) / [$block getDbUnitsPerMicron]}]
    }
    lappend ports [list [expr {$chain_index + $i}] $x]
  }
  set ports [lsort -real -index 1 $ports]

  # All scan ports sit at the south-west corner, and the last flip-flop of a
  # chain drives scan_out from its functional net with 300 ps of functional
  # budget. The chain's own strip can lie 150 um away, so each chain ends on
  # the lightly loaded flip-flop nearest its port, and the hop to it is timed
  # in shift alone.
  set units [dict get $units_of $clock]
  set end_units {}
  foreach port $ports {
    lassign [[$block findBTerm "scan_out\[[lindex $port 0]\]"] getFirstPinLocation] found port_x port_y
    set port_x [expr {double($port_x) / [$block getDbUnitsPerMicron]}]
    set port_y [expr {double($port_y) / [$block getDbUnitsPerMicron]}]
    set end_index -1
    set end_distance 1e12
    for {set i 0} {$i < [llength $units]} {incr i} {
      set unit [lindex $units $i]
      if {[llength [dict get $unit flops]] != 1} {
        continue
      }
      set distance [expr {abs([dict get $unit x] - $port_x) + abs([dict get $unit y] - $port_y)}]
      if {$distance >= $end_distance} {
        continue
      }
      set end_inst [$block findInst [lindex [dict get $unit flops] 0]]
      if {[llength [scan_net_loads [[$end_inst findITerm QN] getNet]]] <= 2} {
        set end_index $i
        set end_distance $distance
      }
    }
    if {$end_index < 0} {
      error "no flip-flop on $clock can end chain [lindex $port 0]"
    }
    dict set end_units [lindex $port 0] [lindex $units $end_index]
    set units [lreplace $units $end_index $end_index]
  }

  set units [lsort -real -index 1 [lmap unit $units {list $unit [dict get $unit x]}]]
  set units [lmap item $units {lindex $item 0}]
  foreach strip [scan_balanced_split $units $count] port $ports {
    set halves [scan_balanced_split $strip 2]
    set ordered [concat [scan_band_order [lindex $halves 0] 1] [scan_band_order [lindex $halves 1] 0]]
    lappend ordered [dict get $end_units [lindex $port 0]]
    set flops {}
    foreach unit $ordered {
      lappend flops {*}[dict get $unit flops]
    }
    dict set chains [lindex $port 0] [dict create clock $clock flops $flops]
  }
  incr chain_index $count
}

# stitching
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_report {}
set wire_length 0.0
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index flops]
  if {[llength $flops] == 0} {
    error "chain $index has no flip-flops"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_location {}
  set inversions 0
  foreach name $flops {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr inversions
    set location [scan_location $si]
    if {$previous_location ne ""} {
      set wire_length [expr {$wire_length + abs([lindex $location 0] - [lindex $previous_location 0])
                                           + abs([lindex $location 1] - [lindex $previous_location 1])}]
    }
    set previous_location $location
  }

  # the tied scan_out keeps its port buffer, now fed by the chain
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$port_net getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [scan_single_input_cell $driver_inst] && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set tie_net [[$driver_inst getFirstInput] getNet]
    [$driver_inst getFirstInput] disconnect
    [$driver_inst getFirstInput] connect $previous
  } else {
    set tie_net $port_net
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "NULL" && $tie_net ne $port_net && [$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  lappend chain_report [list $index [dict get $chains $index clock] [llength $flops] $inversions $flops]
}

# chain order for the shift simulation
file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
puts $out "# written by flow/scan_stitch.tcl"
foreach chain $chain_report {
  lassign $chain index clock length inversions flops
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  puts $out "chain $index clock $source in scan_in\[$index\] out scan_out\[$index\] length $length inversions $inversions"
  foreach name $flops {
    puts $out "  $name"
  }
}
close $out

foreach chain $chain_report {
  lassign $chain index clock length
  puts [format "scan chain %d on %s: %d flip-flops" $index $clock $length]
}
puts [format "scan stitch: %d synchronizer segments kept in order, %.0f um of chain wire, order in %s" \
  [llength $segments] $wire_length $scan_chain_file]
