source flow/common.tcl

set view_dir $build/views
file mkdir $view_dir
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

# timing model of a mode, one corner a session, or the model takes the slow clock-to-output at every corner
if {$corner ne ""} {
  set libraries [dict create ss $slow_libs ff $fast_libs]
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
  read_db $build/6_final.odb
  set design [[ord::get_db_block] getName]

  # A driving cell on the clock port would enter every arc of the model, so the
  # model is timed from the mode's view constraints without set_driving_cell.
  set stream [open $view_dir/${design}_$mode.sdc]
  set constraints [read $stream]
  close $stream
  regsub -all -line {^set_driving_cell .*\n} $constraints {} constraints
  set model_sdc $build/views_${mode}_$corner.sdc
  set stream [open $model_sdc w]
  puts -nonewline $stream $constraints
  close $stream
  read_sdc $model_sdc
  read_spef $build/6_final.spef

  write_timing_model -library_name ${design}_${mode}_$corner $view_dir/${design}_${mode}_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
} elseif {$mode ne ""} {
  # Sign-off resolves each port budget's reference register with one corner loaded.
  # With the three sign-off corners loaded, the register is the one nearest the
  # mean arrival at every corner, so one file serves every corner of the mode.
  set typical_libs [lmap library $slow_libs { string map {_SS_ _TT_} $library }]
  define_corners ss tt ff
  foreach view_corner {ss tt ff} libraries [list $slow_libs $typical_libs $fast_libs] {
    foreach library $libraries {
      read_liberty -corner $view_corner $library
    }
  }
  read_db $build/6_final.odb
  set design [[ord::get_db_block] getName]
  foreach view_corner {ss tt ff} {
    read_spef -corner $view_corner $build/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  write_sdc $build/views_$mode.sdc

  # The SDC names a corner's library in each set_driving_cell, which a timer with
  # another corner loaded cannot find, so the library is left to the timer.
  set stream [open $build/views_$mode.sdc]
  set constraints [read $stream]
  close $stream
  regsub -all -line {^# (generated-by|libraries): .*\n} $constraints {} constraints
  regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
  set written {}
  set stream [open $view_dir/${design}_$mode.sdc w]
  puts $stream "# written by make views: constraints/${design}_$mode.sdc resolved on the final layout at SS, TT and FF"
  puts $stream "set_units -time ps -capacitance fF"
  foreach line [split [string trimright $constraints \n] \n] {
    if {[string match set_timing_derate* $line]} {
      if {$line in $written} continue
      lappend written $line
    }
    puts $stream $line
  }
  close $stream
} else {
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set design [$block getName]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]

  # supply pins: the M8 straps join the M9 ones that the grid made pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/$design.abstract.lef

  # Obstructions cover M1 to M7 up to a pitch from each signal pin, and M8 and
  # M9 only where the supply pins are, so that the chip can route over the block
  # between the straps.
  proc edge_gaps {low high pins} {
    set gaps {}
    set start $low
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin from to
      if {$from > $start} { lappend gaps [list $start $from] }
      set start [expr {max($start, $to)}]
    }
    if {$start < $high} { lappend gaps [list $start $high] }
    return $gaps
  }

  set width [$die xMax]
  set height [$die yMax]
  set obstructions {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set clearance [$layer getPitch]
    set west {}; set south {}; set east {}; set north {}
    set west_depth 0; set south_depth 0; set east_depth 0; set north_depth 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set x0 [expr {[$box xMin] - $clearance}]
          set y0 [expr {[$box yMin] - $clearance}]
          set x1 [expr {[$box xMax] + $clearance}]
          set y1 [expr {[$box yMax] + $clearance}]
          if {[$box xMin] == 0} {
            lappend west [list $y0 $y1]
            set west_depth [expr {max($west_depth, $x1)}]
          } elseif {[$box yMin] == 0} {
            lappend south [list $x0 $x1]
            set south_depth [expr {max($south_depth, $y1)}]
          } elseif {[$box xMax] == $width} {
            lappend east [list $y0 $y1]
            set east_depth [expr {max($east_depth, $width - $x0)}]
          } elseif {[$box yMax] == $height} {
            lappend north [list $x0 $x1]
            set north_depth [expr {max($north_depth, $height - $y0)}]
          } else {
            error "$layer_name pin of [$bterm getName] is not on the edge"
          }
        }
      }
    }
    set rects [list [list $west_depth $south_depth [expr {$width - $east_depth}] [expr {$height - $north_depth}]]]
    foreach gap [edge_gaps 0 $height $west] { lappend rects [list 0 [lindex $gap 0] $west_depth [lindex $gap 1]] }
    foreach gap [edge_gaps 0 $height $east] { lappend rects [list [expr {$width - $east_depth}] [lindex $gap 0] $width [lindex $gap 1]] }
    foreach gap [edge_gaps 0 $width $south] { lappend rects [list [lindex $gap 0] 0 [lindex $gap 1] $south_depth] }
    foreach gap [edge_gaps 0 $width $north] { lappend rects [list [lindex $gap 0] [expr {$height - $north_depth}] [lindex $gap 1] $height] }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        append obstructions [format "     RECT  %g %g %g %g ;\n" \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
    }
  }

  set stream [open $view_dir/$design.abstract.lef]
  set abstract [read $stream]
  close $stream
  file delete $view_dir/$design.abstract.lef
  if {![regexp -indices "\n  OBS\n.*?\n  END\n" $abstract span]} {
    error "no obstructions in the abstract of $design"
  }
  set stream [open $view_dir/$design.lef w]
  puts -nonewline $stream [string replace $abstract [lindex $span 0] [lindex $span 1] "\n  OBS\n$obstructions  END\n"]
  close $stream

  # pin order as placed, in the format of the frozen list
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == 0} {
      lappend placed [list west [expr {-[$box yMin]}] [$bterm getName]]
    } elseif {[$box yMin] == 0} {
      lappend placed [list south [$box xMin] [$bterm getName]]
    } elseif {[$box xMax] == $width} {
      lappend placed [list east [expr {-[$box yMin]}] [$bterm getName]]
    } else {
      lappend placed [list north [$box xMin] [$bterm getName]]
    }
  }
  set stream [open $view_dir/${design}_pins.txt w]
  puts $stream "# edge and port bit, in order: the west edge from north to south, the south edge from west to east"
  foreach edge {west south east north} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $placed $edge]] {
      puts $stream "$edge [lindex $pin 2]"
    }
  }
  close $stream

  foreach suffix {v spef} {
    file copy -force $build/6_final.$suffix $view_dir/$design.$suffix
    file mtime $view_dir/$design.$suffix [clock seconds]
  }
}
