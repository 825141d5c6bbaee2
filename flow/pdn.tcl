source flow/common.tcl
open_checkpoint 2_3_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# M8 runs along the rails, and the grid generator stacks no via through a layer of
# its own grid, so it lays only the rails, the M8 and M9 straps and their vias, and
# the stacks from the rails and the SRAM supply pins up to M8 and M9 are drawn below
lassign $strap_layers lower_strap upper_strap
define_pdn_grid -name core -voltage_domains CORE -pins $upper_strap
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $lower_strap -width $lower_strap_width -pitch $lower_strap_pitch \
  -offset $lower_strap_offset -spacing [expr {$lower_strap_pitch / 2 - $lower_strap_width}]
add_pdn_stripe -grid core -layer $upper_strap -width $upper_strap_width -pitch $upper_strap_pitch \
  -offset $upper_strap_offset -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers $strap_layers -cut_pitch $strap_cut_pitch
pdngen -skip_trim

# stacks
set block [ord::get_db_block]

proc track_near {layer axis coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  expr {$origin + round(double($coordinate - $origin) / $step) * $step}
}

# metal from low to high across the given track, lengthened about its centre to the
# minimum area; a landing pad of a stack is written as fill, as the grid generator
# writes its own, and a bridge or jog as a strap
proc draw_pad {wire layer direction across low high half_width min_length {shape DRCFILL}} {
  if {$high - $low < $min_length} {
    set centre [expr {($low + $high) / 2}]
    set low [expr {$centre - $min_length / 2}]
    set high [expr {$low + $min_length}]
  }
  set layer [[ord::get_db_tech] findLayer $layer]
  if {$direction eq "vertical"} {
    odb::dbSBox_create $wire $layer [expr {$across - $half_width}] $low [expr {$across + $half_width}] $high \
      $shape 2 [expr {2 * $half_width}]
  } else {
    odb::dbSBox_create $wire $layer $low [expr {$across - $half_width}] $high [expr {$across + $half_width}] \
      $shape 1 [expr {2 * $half_width}]
  }
}

proc draw_via {wire name x y} {
  odb::dbSBox_create $wire [[ord::get_db_tech] findVia $name] $x $y STRIPE
}

# layer that a stack at height y ends on: the M8 strap of its net that holds it, or M9
# where no M8 strap comes near and the M9 strap runs on past it; none otherwise
proc stack_top {net y} {
  global upper_strap
  foreach {strap_net y_low y_high} $::lower_strap_spans {
    if {$y >= $y_low - 60 && $y <= $y_high + 60} {
      if {$strap_net eq $net && $y >= $y_low + 40 && $y <= $y_high - 40} {
        return $::lower_strap
      }
      return ""
    }
  }
  if {[llength $::upper_strap_span] == 0} {
    return ""
  }
  lassign $::upper_strap_span y_low y_high
  if {$y < $y_low + 40 || $y > $y_high - 40} {
    return ""
  }
  return $upper_strap
}

# whether the pads from M5 up of a stack would come near those of another
proc stack_crowded {x5 x7 y6} {
  set bucket [expr {$y6 / 500}]
  foreach near [list [expr {$bucket - 1}] $bucket [expr {$bucket + 1}]] {
    if {![dict exists $::stack_spots $near]} continue
    foreach spot [dict get $::stack_spots $near] {
      lassign $spot low high y
      if {abs($y - $y6) < 200 && min($x5, $x7) < $high + 300 && max($x5, $x7) > $low - 300} {
        return 1
      }
    }
  }
  return 0
}

# stack from a rail (M2) or an SRAM pin (M4) at height y, up to M7, M8 or M9; the
# sizes are the kit's via enclosures and minimum-area lengths in nm, and each vertical
# layer keeps to one of its own tracks
proc draw_stack {wire base x3 x5 x7 y top} {
  set y4 [track_near M4 y $y]
  set y6 [track_near M6 y $y]
  if {$base eq "M2"} {
    draw_via $wire VIA23 $x3 $y
    draw_pad $wire M3 vertical $x3 [expr {min($y, $y4) - 17}] [expr {max($y, $y4) + 17}] 9 40
    draw_via $wire VIA34 $x3 $y4
    draw_pad $wire M4 horizontal $y4 [expr {min($x3, $x5) - 23}] [expr {max($x3, $x5) + 23}] 12 84
  }
  draw_via $wire VIA45 $x5 $y4
  draw_pad $wire M5 vertical $x5 [expr {min($y4, $y6) - 27}] [expr {max($y4, $y6) + 27}] 12 84
  draw_via $wire VIA56 $x5 $y6
  draw_pad $wire M6 horizontal $y6 [expr {min($x5, $x7) - 27}] [expr {max($x5, $x7) + 27}] 16 70 \
    [expr {abs($x7 - $x5) > 100 ? "STRIPE" : "DRCFILL"}]
  draw_via $wire VIA67 $x7 $y6
  dict lappend ::stack_spots [expr {$y6 / 500}] [list [expr {min($x5, $x7)}] [expr {max($x5, $x7)}] $y6]
  if {$top eq "M7"} return
  draw_pad $wire M7 vertical $x7 [expr {$y6 - 35}] [expr {$y6 + 35}] 16 70
  draw_via $wire VIA78 $x7 $y6
  if {$top eq "M9"} {
    draw_pad $wire M8 horizontal $y6 [expr {$x7 - 100}] [expr {$x7 + 100}] 20 200
    draw_via $wire VIA89 $x7 $y6
  }
}

# Anchors (rails or SRAM pins) under an M8 strap of the other net get no stack of
# their own: a bridge on the first vertical layer above them joins them to the
# nearest anchors with stacks, unless those lie beyond max_bridge.
proc draw_column {wire net base x3 x5 x7 heights} {
  set bridge_layer [expr {$base eq "M2" ? "M3" : "M5"}]
  set bridge_x [expr {$base eq "M2" ? $x3 : $x5}]
  set half_width [expr {$base eq "M2" ? 9 : 12}]
  set heights [lsort -integer -unique $heights]
  set tops {}
  foreach y $heights {
    set top [stack_top $net [track_near M6 y $y]]
    lappend tops $top
    if {$top ne ""} {
      draw_stack $wire $base $x3 $x5 $x7 $y $top
      dict incr ::stack_count $base
    }
  }
  set count [llength $heights]
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $tops $first] ne ""} continue
    set last $first
    while {$last + 1 < $count && [lindex $tops $last+1] eq ""
           && [lindex $heights $last+1] - [lindex $heights $last] <= $::max_bridge} {
      incr last
    }
    set low [lindex $heights $first]
    set high [lindex $heights $last]
    set joined 0
    if {$first > 0 && $low - [lindex $heights $first-1] <= $::max_bridge} {
      set low [lindex $heights $first-1]
      incr joined
    }
    if {$last + 1 < $count && [lindex $heights $last+1] - $high <= $::max_bridge} {
      set high [lindex $heights $last+1]
      incr joined
    }
    if {$joined == 0} {
      dict incr ::unjoined $base [expr {$last - $first + 1}]
    } else {
      foreach y [lrange $heights $first $last] {
        if {$base eq "M2"} {
          draw_via $wire VIA23 $x3 $y
        } else {
          draw_via $wire VIA45 $x5 [track_near M4 y $y]
        }
      }
      if {$base eq "M4"} {
        set low [track_near M4 y $low]
        set high [track_near M4 y $high]
      }
      draw_pad $wire $bridge_layer vertical $bridge_x [expr {$low - 17}] [expr {$high + 17}] $half_width 0 STRIPE
      dict incr ::bridge_count $base
      set ::longest_bridge [expr {max($::longest_bridge, $high - $low)}]
    }
    set first $last
  }
}

set dbu [$block getDbUnitsPerMicron]
set max_bridge [expr {round($stack_max_bridge * $dbu)}]
set lower_strap_spans {}
set upper_straps {}
set rails {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq $lower_strap} {
        lappend lower_strap_spans $net_name [$box yMin] [$box yMax]
      } elseif {$layer eq $upper_strap} {
        lappend upper_straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $net_name [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}

# SRAM supply pins
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set shape [$box getBox]
        $transform apply $shape
        lappend pins [list $net_name [$shape xMin] [$shape xMax] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}

set stack_spots {}
set stack_count {M2 0 M4 0}
set bridge_count {M2 0 M4 0}
set unjoined {M2 0 M4 0}
set longest_bridge 0
foreach strap $upper_straps {
  lassign $strap net_name x_low x_high y_low y_high
  set upper_strap_span [list $y_low $y_high]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach {base shapes columns} [list M2 $rails $rail_stack_columns M4 $pins $pin_stack_columns] {
    for {set column 0} {$column < $columns} {incr column} {
      set offset [expr {round(($column - ($columns - 1) / 2.0) * $stack_column_pitch * $dbu)}]
      set x7 [track_near M7 x [expr {($x_low + $x_high) / 2 + $offset}]]
      set x5 [track_near M5 x $x7]
      set x3 [track_near M3 x $x5]
      set heights {}
      foreach shape $shapes {
        lassign $shape shape_net shape_low shape_high y
        if {$shape_net eq $net_name && $shape_low <= min($x3, $x5) - 100 && $shape_high >= max($x3, $x5) + 100} {
          lappend heights $y
        }
      }
      draw_column $wire $net_name $base $x3 $x5 $x7 $heights
      if {$base eq "M2"} {
        lappend columns_of($net_name) $x3
      }
    }
  }
}

# Between the M9 straps the SRAM pins near an M8 strap of their net stack up to M7,
# and one M7 jog for each such strap joins them to a cut into it. The two nets take
# alternate columns.
set column_step [expr {round($pin_column_pitch * $dbu)}]
set max_jog [expr {round($pin_jog * $dbu)}]
set landed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bounds [$inst getBBox]
  foreach {net_name shift} {VDD 0.25 VSS 0.75} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set x [expr {[$bounds xMin] + round($shift * $column_step)}]} {$x < [$bounds xMax]} {incr x $column_step} {
      set x5 [track_near M5 x $x]
      set x7 [track_near M7 x $x5]
      set clear 1
      foreach strap $upper_straps {
        lassign $strap strap_net strap_low strap_high
        if {$x7 > $strap_low - 300 && $x7 < $strap_high + 300} {
          set clear 0
        }
      }
      if {!$clear} continue
      set jogs {}
      foreach shape $pins {
        lassign $shape shape_net shape_low shape_high y
        if {$shape_net ne $net_name || $shape_low > min($x5, $x7) - 100 || $shape_high < max($x5, $x7) + 100} continue
        set y6 [track_near M6 y $y]
        foreach {strap_net y_low y_high} $lower_strap_spans {
          if {$strap_net eq $net_name && $y6 > $y_low - $max_jog && $y6 < $y_high + $max_jog} {
            draw_stack $wire M4 $x5 $x5 $x7 $y M7
            dict lappend jogs [expr {($y_low + $y_high) / 2}] $y6
            incr landed
          }
        }
      }
      dict for {centre heights} $jogs {
        set low [tcl::mathfunc::min $centre {*}$heights]
        set high [tcl::mathfunc::max $centre {*}$heights]
        draw_pad $wire M7 vertical $x7 [expr {$low - 35}] [expr {$high + 35}] 16 70 \
          [expr {$high - $low > 100 ? "STRIPE" : "DRCFILL"}]
        draw_via $wire VIA78 $x7 $centre
      }
    }
  }
}

# Where a rail runs on past its last stack, for example up to an SRAM, a stack at its
# end lands on the nearest M8 strap of its net, at most a rail pitch away, through a
# jog on M7. The nets end at different distances from the rail end so that their
# jogs never meet.
set reach [expr {round($rail_end_reach * $dbu)}]
set end_count 0
set end_cuts {}
foreach net_name {VDD VSS} {
  set end_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach rail $rails {
  lassign $rail net_name x_low x_high y
  set fed {}
  foreach x $columns_of($net_name) {
    if {$x >= $x_low + 100 && $x <= $x_high - 100} {
      lappend fed $x
    }
  }
  set fed [lsort -integer $fed]
  set inset [expr {round(($net_name eq "VDD" ? $rail_end_inset : $rail_end_inset + $stack_column_pitch) * $dbu)}]
  foreach {end gap inward} [list $x_low [expr {[llength $fed] ? [lindex $fed 0] - $x_low : $x_high - $x_low}] 1 \
      $x_high [expr {[llength $fed] ? $x_high - [lindex $fed end] : $x_high - $x_low}] -1] {
    if {$gap <= $reach} continue
    set x7 [track_near M7 x [expr {$end + $inward * $inset}]]
    set x5 [track_near M5 x $x7]
    set x3 [track_near M3 x $x5]
    if {min($x3, $x5, $x7) < $x_low + 100 || max($x3, $x5, $x7) > $x_high - 100} continue
    set y6 [track_near M6 y $y]
    set centre ""
    foreach {strap_net y_low y_high} $lower_strap_spans {
      set middle [expr {($y_low + $y_high) / 2}]
      if {$strap_net eq $net_name && ($centre eq "" || abs($middle - $y6) < abs($centre - $y6))} {
        set centre $middle
      }
    }
    if {abs($centre - $y6) > 600 || [stack_crowded $x5 $x7 $y6]} continue
    set wire $end_wire($net_name)
    draw_stack $wire M2 $x3 $x5 $x7 $y M7
    draw_pad $wire M7 vertical $x7 [expr {min($y6, $centre) - 35}] [expr {max($y6, $centre) + 35}] 16 70 \
      [expr {abs($centre - $y6) > 100 ? "STRIPE" : "DRCFILL"}]
    if {![dict exists $end_cuts $x7,$centre]} {
      draw_via $wire VIA78 $x7 $centre
      dict set end_cuts $x7,$centre 1
    }
    incr end_count
  }
}
puts "grid stacks at rail ends: $end_count, from SRAM pins to M8: $landed;\
  longest bridge [expr {$longest_bridge / double($dbu)}] um"
foreach {base kind} {M2 rails M4 "SRAM pins"} {
  puts "grid stacks from $kind: [dict get $stack_count $base] stacks, [dict get $bridge_count $base] bridges,\
    [dict get $unjoined $base] left without either"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn
write_def $build/2_4_pdn.def
