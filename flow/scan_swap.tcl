# ASAP7 has a scan twin for every QN flip-flop: DFFHQNxN becomes SDFHxN and
# DFFLQNxN becomes SDFLxN, with D and QN keeping their polarity. DFFHQx4 and
# the set/reset flip-flop have none, so synthesis must not use them.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en is not connected"
}

set swapped 0
set missing {}
foreach inst [sta::get_cells [all_registers -edge_triggered -cells]] {
  set odb_inst [sta::sta_to_db_inst $inst]
  set master [$odb_inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavor]} {
    if {[regexp {^SDF[HL]x} [$master getName]]} {
      continue
    }
    lappend missing "[$odb_inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    lappend missing "[$odb_inst getName] ([$master getName])"
    continue
  }

  # the twin has two more pins, so rebuild the instance under its own name
  set name [$odb_inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$odb_inst findITerm $pin] getNet]
  }
  set location [$odb_inst getLocation]
  set status [$odb_inst getPlacementStatus]
  set orient [$odb_inst getOrient]
  odb::dbInst_destroy $odb_inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  # SI loops back to its own QN until the chains are stitched
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Clock gates that synthesis inferred come with SE tied low, which stops
# their registers in shift, so every gate takes scan_en here.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable_net} {
    continue
  }
  set driver [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
  if {$driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has SE on neither scan_en nor a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  if {[$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  incr gates
}

foreach inst [sta::get_cells [all_registers -level_sensitive -cells]] {
  lappend missing "[get_full_name $inst] ([get_property $inst ref_name])"
}
if {[llength $missing] > 0} {
  error "no scan twin for [llength $missing] registers: [lrange $missing 0 9]"
}
puts "scan swap: $swapped flip-flops now scan flip-flops, SE of them and of $gates more clock gates on [$scan_enable_net getName]"
