source flow/common.tcl

# placed design at both corners
define_corners ss ff
foreach library $slow_libs {
  read_liberty -corner ss $library
}
foreach library $fast_libs {
  read_liberty -corner ff $library
}
read_db $build/3_place.odb
read_sdc $flow_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
choose_cells

# the platform rates clock wires at 51 ohm/um, far above the M5 that they use
set_wire_rc -clock -layer $clock_wire_layer

# Synthesis gives every clock gate the RVT cell of the lowest drive. The gates
# take the SLVT cell one size up, which cuts about 35 ps from each of the two
# gate levels at SS (see the clocking notes).
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock tree: $gates clock gates take $clock_gate_cell"

# The tree builder puts SRAMs on a macro tree of their own that arrives far
# from the registers, so the clock pins of SRAMs on the free clock leave the
# net here and join a leaf of the register tree once it is built. An SRAM
# behind its own clock gate stays: the gate is a sink of the register tree.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# A gate drives an SRAM's 25 fF clock pin through a buffer of its own beside
# the pin, placed before the tree is built so that the tree counts it, and
# kept as it is: the tree builder leaves a net with one macro pin unbuffered,
# and the gate alone gave an edge of over 200 ps.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set gated_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gated [$iterm getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_gated_$gated_srams"]
    set net [odb::dbNet_create $block "clknet_sram_gated_$gated_srams"]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer getFirstInput] connect $gated
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    set macro_box [$inst getBBox]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set buffer_x [expr {[$macro_box xMax] + $step}]
    } else {
      set buffer_x [expr {[$macro_box xMin] - $step - [$sram_buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr gated_srams
  }
}
detailed_placement
puts "clock tree: $gated_srams SRAM clock pins behind their gates on buffers of their own"

# The input streams' budgets count from the mean arrival, and at FF their
# paths need the clock of their registers ahead of it to meet hold without
# padding, so the tree builds the registers that the inputs reach early,
# within the port skew that sign-off allows at every corner (see the clocking
# notes). The output registers stay at the mean, because an early launch would
# need padding on their short paths to the pins, and so do the registers
# behind out_ready, which are the output registers and their FIFO.
source flow/port_registers.tcl
set output_handshakes {out_ready}
set port_clock_pins {}
foreach pair [port_registers] {
  lassign $pair port register
  if {[get_property [get_ports $port] direction] eq "input" && $port ni $output_handshakes} {
    lappend port_clock_pins $register/CLK
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set_clock_latency $port_register_latency [get_pins $port_clock_pins]
puts "clock tree: [llength $port_clock_pins] input port registers asked for $port_register_latency ps against the tree"

# register tree
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tree_options

# returns the nets below a net, through clock buffers alone, that reach registers
proc clock_leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]} {
      set leaves [concat $leaves [clock_leaf_nets [[$inst getFirstOutput] getNet]]]
    } elseif {[$iterm isClocked]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    lassign [[$driver getInst] getLocation] dx dy
  }
  expr {abs($dx - $x) + abs($dy - $y)}
}

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from
# the net above the nearest register leaf. A 25 fF macro pin hung on a register
# leaf slowed the edges of that leaf's flip-flops past 60 ps at TT in r03, r05
# and r07, and the tree's repair does not reach leaf nets.
set sram_buffer_index 0
foreach item $macro_clock_pins {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best $root
  set best_distance 1e12
  foreach leaf [clock_leaf_nets $root] {
    set distance [net_driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver getFirstInput] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$sram_buffer_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_buffer_index"]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $parent
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $step - [[$leaf_driver getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr sram_buffer_index
  puts [format "clock tree: %s/%s on its own buffer, fed from %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}
detailed_placement
check_placement

# sign-off holds clock pins to 60 ps at TT
set_max_transition $clock_max_slew -clock_path [all_clocks]
repair_clock_nets

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    puts [format "clock tree: mean arrival of %s %.1f ps at ss" [get_name $clock] [mean_clock_arrival [get_name $clock] ss]]
  }
}

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "clock tree: [port_hold_cells_to_slvt] hold buffers on input port paths take the SLVT cell"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/4_cts_slack.rpt
report_worst_slack -min >> $build/4_cts_slack.rpt
report_tns >> $build/4_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_cts_slack.rpt
report_clock_skew -setup > $build/4_cts_skew.rpt
report_clock_skew -hold >> $build/4_cts_skew.rpt

save_checkpoint 4_cts
