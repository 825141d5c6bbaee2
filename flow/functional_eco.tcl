source flow/common.tcl

# Functional ECO: the frozen final layout takes the new cones of
# $build/eco_cones.tcl. Cells outside them keep their places; only the new
# cells are placed and only the nets whose pins changed are routed again.
set frozen $::env(ECO_FROM)

# setup slack that repair aims at in the new cones, ps, and its rounds on
# extracted wires; the frozen cones had 35.6 ps at ss in release 1.0.1
set eco_setup_margin 35
set eco_repair_rounds 4

# frozen layout at both corners, with its own extraction
define_corners ss ff
foreach library $slow_libs {
  read_liberty -corner ss $library
}
foreach library $fast_libs {
  read_liberty -corner ff $library
}
read_db $frozen/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
read_spef -corner ss $frozen/6_final.spef
read_spef -corner ff $frozen/6_final.spef

source $build/eco_cones.tcl
set block [ord::get_db_block]
puts "eco: cones $eco_figures"

# worst setup at ss and hold at ff at each replaced root
proc root_slack {roots} {
  set setup {}
  set hold {}
  foreach root $roots {
    lassign $root instance pin
    if {$instance eq "port"} {
      set to [get_ports $pin]
    } else {
      set to [get_pins "$instance/$pin"]
    }
    lappend setup [get_property [lindex [find_timing_paths -to $to -path_delay max -corner ss] 0] slack]
    lappend hold [get_property [lindex [find_timing_paths -to $to -path_delay min -corner ff] 0] slack]
  }
  list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}
lassign [root_slack $eco_roots] setup_before hold_before
puts [format "eco: replaced cones before, worst setup %.1f ps at ss, worst hold %.1f ps at ff" $setup_before $hold_before]

# cells and wires as frozen
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getId] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

proc boundary_master {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|TIE)} $master
}

# the net of a reference: a new net, a pin of a frozen cell, or a port
proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      return [$block findNet [lindex $reference 1]]
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} { error "eco: frozen cell [lindex $reference 1] is missing" }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if {$net eq "NULL"} { error "eco: frozen pin [lindex $reference 1]/[lindex $reference 2] has no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      return [$bterm getNet]
    }
  }
  error "eco: bad reference $reference"
}

# session of edits for the incremental routes
follow_edits

# new cells and nets
foreach cell $eco_cells {
  lassign $cell name master
  make_instance $name $master
}
foreach connection $eco_pins {
  set reference [lindex $connection 2]
  if {[lindex $reference 0] eq "new" && [$block findNet [lindex $reference 1]] eq "NULL"} {
    make_net [lindex $reference 1]
  }
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  connect_pin [[reference_net $reference] getName] $name/$pin
}

# roots onto the new signals
set old_nets {}
foreach root $eco_roots {
  lassign $root instance pin reference
  set new_net [reference_net $reference]
  if {$instance eq "port"} {
    error "eco: a changed output port ($pin) is not handled"
  }
  set iterm [[$block findInst $instance] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    disconnect_pin [$old_net getName] $instance/$pin
    dict set old_nets [$old_net getName] 1
  }
  connect_pin [$new_net getName] $instance/$pin
}

# gates that drive nothing now, back from the old root nets
proc net_loads {net} {
  set loads [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
set removed {}
set queue [dict keys $old_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] > 0 || [$net isSpecial]} { continue }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    if {[boundary_master [[$inst getMaster] getName]]} { continue }
    set alive 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set alive 1 }
    }
    if {$alive} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    delete_instance [$inst getName]
    lappend queue {*}$inputs
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
    delete_net $name
  }
}
puts "eco: [llength $eco_cells] cells added, [llength $removed] cells removed"

# new cells start at the middle of what they connect to, new cells last
set unplaced {}
foreach cell $eco_cells {
  lappend unplaced [$block findInst [lindex $cell 0]]
}
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0 || ($round < 10 && [llength $xs] < 2)} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# only the new cells move; fill gives way where they need room
proc physical_master {master} {
  expr {[$master isFiller] || [string match "DECAP*" [$master getName]]}
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && ![physical_master [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Repair may size and buffer only within the new cones: the frozen cells
# and every net that no new cell touches are held.
set new_cells {}
foreach cell $eco_cells {
  dict set new_cells [lindex $cell 0] 1
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set touches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set touches 1
      break
    }
  }
  if {!$touches} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
puts "eco: [llength $locked] cells and $held_nets nets held"

# placed and routed globally, the new cones are sized, buffered and rebuilt
# as the frozen design's were after its placement
set result [follow_edits]
puts "eco: placed, $result"
estimate_parasitics -global_routing
lassign [root_slack $eco_roots] setup_placed hold_placed
puts [format "eco: replaced cones as placed, worst setup %.1f ps at ss" $setup_placed]
set_effort high
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
lassign [root_slack $eco_roots] setup_repaired hold_repaired
puts [format "eco: replaced cones repaired, worst setup %.1f ps at ss" $setup_repaired]

set result [follow_edits -detailed -route_args [list -droute_end_iter 64 -verbose 1]]
puts "eco: routed, $result"
lassign [root_slack $eco_roots] setup_routed hold_routed
puts [format "eco: replaced cones as routed, worst setup %.1f ps at ss, worst hold %.1f ps at ff" $setup_routed $hold_routed]

# timing of the new cones on extracted wires
repair_routed_timing -rounds $eco_repair_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] -route_args [list -droute_end_iter 64]

foreach inst $locked {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement

# cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && ![physical_master [$inst getMaster]]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $moved cells moved outside the new ones and fill"

set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  save_checkpoint 5_eco_failed
  error "$drc_count routing violations after the ECO"
}
lassign [root_slack $eco_roots] setup_after hold_after
puts [format "eco: replaced cones after, worst setup %.1f ps at ss, worst hold %.1f ps at ff" $setup_after $hold_after]

# what changed, for the record and the picture (fill aside)
set report [open $build/eco_changes.tsv w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![physical_master [$inst getMaster]]} {
    puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
foreach name [dict keys $before] {
  set master [lindex [dict get $before $name] 0]
  if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP)} $master]} {
    puts $report "removed\t$name\t$master"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    puts $report "rerouted\t$name"
    incr rerouted
  }
}
close $report
puts "eco: $rerouted nets routed again"
save_checkpoint 5_eco
