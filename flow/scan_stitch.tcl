set block [ord::get_db_block]
set scan_chain_clocks {clk 7 ring_clk 1}
set scan_chain_reach 40.0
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

# the clock net above a flip-flop, through buffers and inverters
proc scan_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[scan_flop_master [$cell getMaster]] || ![scan_single_input_cell $cell]} {
      break
    }
    set net [[$cell getFirstInput] getNet]
  }
  $net getName
}

# The flip-flops of one clock net can lie in two columns or a ring around
# the logic they feed, where bands would cross the gap on every row. Each
# net is therefore walked from its unit nearest the given point to the
# nearest unit left, and the walk is shortened by reversing stretches of it.
proc scan_group_order {units x y} {
  set count [llength $units]
  if {$count < 3} {
    set first [lindex $units 0]
    set last [lindex $units end]
    if {abs([dict get $last x] - $x) + abs([dict get $last y] - $y)
        < abs([dict get $first x] - $x) + abs([dict get $first y] - $y)} {
      return [lreverse $units]
    }
    return $units
  }
  for {set i 0} {$i < $count} {incr i} {
    set ux($i) [dict get [lindex $units $i] x]
    set uy($i) [dict get [lindex $units $i] y]
  }

  # nearest unit left
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    lappend left $i
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e12
    set k 0
    foreach i $left {
      set distance [expr {abs($ux($i) - $x) + abs($uy($i) - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set i [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $i
    set x $ux($i)
    set y $uy($i)
  }

  # nearest neighbours of each unit
  set neighbours 8
  for {set i 0} {$i < $count} {incr i} {
    set distances {}
    for {set j 0} {$j < $count} {incr j} {
      if {$j != $i} {
        lappend distances [list $j [expr {abs($ux($i) - $ux($j)) + abs($uy($i) - $uy($j))}]]
      }
    }
    set near($i) [lmap item [lrange [lsort -real -index 1 $distances] 0 [expr {$neighbours - 1}]] {lindex $item 0}]
  }
  set last [expr {$count - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    set k 0
    foreach i $order {
      set position($i) $k
      incr k
    }

    # reversals that join a unit to one of its neighbours
    for {set i 0} {$i < $count} {incr i} {
      foreach j $near($i) {
        set p $position($i)
        set q $position($j)
        if {$p > $q} {
          lassign [list $p $q] q p
        }
        if {$q <= $p + 1} {
          continue
        }
        set a [lindex $order $p]
        set b [lindex $order [expr {$p + 1}]]
        set c [lindex $order $q]
        set gain [expr {abs($ux($a) - $ux($b)) + abs($uy($a) - $uy($b))
                        - abs($ux($a) - $ux($c)) - abs($uy($a) - $uy($c))}]
        if {$q < $last} {
          set d [lindex $order [expr {$q + 1}]]
          set gain [expr {$gain + abs($ux($c) - $ux($d)) + abs($uy($c) - $uy($d))
                          - abs($ux($b) - $ux($d)) - abs($uy($b) - $uy($d))}]
        }
        if {$gain > 1e-6} {
          set order [concat [lrange $order 0 $p] [lreverse [lrange $order [expr {$p + 1}] $q]] \
                       [lrange $order [expr {$q + 1}] end]]
          for {set k [expr {$p + 1}]} {$k <= $q} {incr k} {
            set position([lindex $order $k]) $k
          }
          set improved 1
        }
      }
    }

    # stretches of up to three units moved beside a neighbour, the stray
    # units that the walk took last among them
    foreach length {1 2 3} {
      for {set start 1} {$start + $length - 1 <= $last} {incr start} {
        set end [expr {$start + $length - 1}]
        set previous [lindex $order [expr {$start - 1}]]
        set first [lindex $order $start]
        set final [lindex $order $end]
        set gain [expr {abs($ux($previous) - $ux($first)) + abs($uy($previous) - $uy($first))}]
        if {$end < $last} {
          set next [lindex $order [expr {$end + 1}]]
          set gain [expr {$gain + abs($ux($final) - $ux($next)) + abs($uy($final) - $uy($next))
                          - abs($ux($previous) - $ux($next)) - abs($uy($previous) - $uy($next))}]
        }
        if {$gain <= 1e-6} {
          continue
        }
        set best_gain 1e-6
        set best {}
        foreach m [concat $near($first) $near($final)] {
          set pm $position($m)
          if {$pm >= $start && $pm <= $end} {
            continue
          }
          foreach pu [list [expr {$pm - 1}] $pm] {
            set pv [expr {$pu + 1}]
            if {$pu < 0 || ($pu >= $start - 1 && $pu <= $end)} {
              continue
            }
            set u [lindex $order $pu]
            if {$pv <= $last} {
              set v [lindex $order $pv]
              set base [expr {abs($ux($u) - $ux($v)) + abs($uy($u) - $uy($v))}]
              set forward [expr {abs($ux($u) - $ux($first)) + abs($uy($u) - $uy($first))
                                 + abs($ux($final) - $ux($v)) + abs($uy($final) - $uy($v)) - $base}]
              set backward [expr {abs($ux($u) - $ux($final)) + abs($uy($u) - $uy($final))
                                  + abs($ux($first) - $ux($v)) + abs($uy($first) - $uy($v)) - $base}]
            } else {
              set forward [expr {abs($ux($u) - $ux($first)) + abs($uy($u) - $uy($first))}]
              set backward [expr {abs($ux($u) - $ux($final)) + abs($uy($u) - $uy($final))}]
            }
            if {$gain - $forward > $best_gain} {
              set best_gain [expr {$gain - $forward}]
              set best [list $u 0]
            }
            if {$gain - $backward > $best_gain} {
              set best_gain [expr {$gain - $backward}]
              set best [list $u 1]
            }
          }
        }
        if {$best eq ""} {
          continue
        }
        lassign $best u reversed
        set stretch [lrange $order $start $end]
        if {$reversed} {
          set stretch [lreverse $stretch]
        }
        set order [lreplace $order $start $end]
        set at [expr {[lsearch -exact -integer $order $u] + 1}]
        set order [linsert $order $at {*}$stretch]
        set k 0
        foreach i $order {
          set position($i) $k
          incr k
        }
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  lmap i $order {lindex $units $i}
}

# splits units into clusters whose members lie within reach of one another
proc scan_clusters {units reach} {
  set count [llength $units]
  for {set i 0} {$i < $count} {incr i} {
    set ux($i) [dict get [lindex $units $i] x]
    set uy($i) [dict get [lindex $units $i] y]
    set parent($i) $i
    lappend cell([expr {int(floor($ux($i) / $reach))}],[expr {int(floor($uy($i) / $reach))}]) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set cx [expr {int(floor($ux($i) / $reach))}]
    set cy [expr {int(floor($uy($i) / $reach))}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$cx + $dx}],[expr {$cy + $dy}]
        if {![info exists cell($key)]} {
          continue
        }
        foreach j $cell($key) {
          if {$j >= $i || abs($ux($i) - $ux($j)) + abs($uy($i) - $uy($j)) > $reach} {
            continue
          }
          set a $i
          while {$parent($a) != $a} {
            set a $parent($a)
          }
          set b $j
          while {$parent($b) != $b} {
            set b $parent($b)
          }
          set parent($a) $b
          set parent($i) $b
        }
      }
    }
  }
  set clusters {}
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    dict lappend clusters $root [lindex $units $i]
  }
  dict values $clusters
}

proc scan_group {units} {
  set flops {}
  set x 0.0
  set y 0.0
  foreach unit $units {
    lappend flops {*}[dict get $unit flops]
    set x [expr {$x + [dict get $unit x] / [llength $units]}]
    set y [expr {$y + [dict get $unit y] / [llength $units]}]
  }
  dict create units $units flops $flops x $x y $y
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
  dict create flops $flops x $x y $y group [scan_clock_net [$block findInst [lindex $flops 0]]]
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

  # Flip-flops under different clock gates share little of the tree, so the
  # derates on the rest part them, and scan hops between them took 10,747 of
  # the 12,111 hold buffers in the layout of r08. Each chain therefore runs
  # through one clock net at a time, and a net is cut only where it straddles
  # two chains (at its x position) or where its flip-flops lie farther apart
  # than the reach, which trades a hop for a long link.
  set members {}
  foreach unit $units {
    dict lappend members [dict get $unit group] $unit
  }
  set groups {}
  foreach group_units [dict values $members] {
    foreach cluster [scan_clusters $group_units $scan_chain_reach] {
      lappend groups [scan_group $cluster]
    }
  }
  set groups [lsort -real -index 1 [lmap group $groups {list $group [dict get $group x]}]]
  set groups [lmap item $groups {lindex $item 0}]

  set total 0
  foreach group $groups {
    incr total [llength [dict get $group flops]]
  }
  set strips {}
  set strip {}
  set size 0
  foreach group $groups {
    set pending {}
    set group_units [lsort -real -index 1 [lmap unit [dict get $group units] {list $unit [dict get $unit x]}]]
    foreach item $group_units {
      set unit [lindex $item 0]
      set target [expr {$total * ([llength $strips] + 1) / $count}]
      if {$size >= $target && [llength $strips] < $count - 1} {
        if {[llength $pending] > 0} {
          lappend strip [scan_group $pending]
        }
        lappend strips $strip
        set strip {}
        set pending {}
      }
      lappend pending $unit
      incr size [llength [dict get $unit flops]]
    }
    lappend strip [scan_group $pending]
  }
  lappend strips $strip
  while {[llength $strips] < $count} {
    lappend strips {}
  }

  # nets in bands up the strip and back down, each walked from the end of the last
  foreach strip $strips port $ports {
    set halves [scan_balanced_split $strip 2]
    set ordered {}
    set x [lindex $port 1]
    set y 0.0
    foreach group [concat [scan_band_order [lindex $halves 0] 1] [scan_band_order [lindex $halves 1] 0]] {
      foreach unit [scan_group_order [dict get $group units] $x $y] {
        lappend ordered $unit
        set x [dict get $unit x]
        set y [dict get $unit y]
      }
    }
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
set long_links 0
set net_changes 0
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index flops]
  if {[llength $flops] == 0} {
    error "chain $index has no flip-flops"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_location {}
  set previous_group {}
  set inversions 0
  foreach name $flops {
    set inst [$block findInst $name]
    set group [scan_clock_net $inst]
    if {$previous_group ne "" && $group ne $previous_group} {
      incr net_changes
    }
    set previous_group $group
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr inversions
    set location [scan_location $si]
    if {$previous_location ne ""} {
      set link [expr {abs([lindex $location 0] - [lindex $previous_location 0])
                      + abs([lindex $location 1] - [lindex $previous_location 1])}]
      set wire_length [expr {$wire_length + $link}]
      if {$link > $scan_chain_reach} {
        incr long_links
      }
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
puts [format "scan stitch: %d synchronizer segments kept in order, %.0f um of chain wire, %d links over %g um, %d changes of clock net, order in %s" \
  [llength $segments] $wire_length $long_links $scan_chain_reach $net_changes $scan_chain_file]
