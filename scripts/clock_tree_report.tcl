# Clock networks of one saved stage as a table of nets, for clock_tree_report.py
source flow/common.tcl

set stage $::env(TREE_STAGE)
set out $::env(TREE_TABLE)

foreach library $slow_libs {
  read_liberty $library
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/ilf_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  format "%.2f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return gate }
  if {[string match *DFF* $name] || [string match SDF* $name]} { return register }
  if {[string match INV* $name]} { return inverter }
  if {[string match BUF* $name] || [string match HB* $name]} { return buffer }
  return logic
}

# late and early rising arrival at a pin, ps
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 2 $pin }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  return {}
}

set table [open $out w]
puts $table "# stage $stage"
puts $table "net\tclock\tdepth\tgates_above\tdriver\tdriver_cell\tdriver_kind\tdriver_xy\tloads"
set arrivals [open $out.arrivals w]
puts $arrivals "pin\tnet\tearly_ps\tlate_ps"

foreach port_name {clk ring_clk} {
  set bterm [$block findBTerm $port_name]
  set queue [list [list [$bterm getNet] 0 0 $port_name PORT port [format "%.2f,%.2f" \
    [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0 / $dbu}] \
    [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]]]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth gates driver driver_cell driver_kind driver_xy
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    set sampled 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      set pin_name [$iterm getMTerm]
      set pin_name [$pin_name getName]
      lappend loads "$kind:[$inst getName]/$pin_name@[centre $inst]"
      switch $kind {
        buffer - inverter {
          set output [[$inst getFirstOutput] getNet]
          lappend queue [list $output [expr {$depth + 1}] $gates [$inst getName] [[$inst getMaster] getName] $kind [centre $inst]]
        }
        gate {
          if {$pin_name eq "CLK"} {
            set output [[$inst getFirstOutput] getNet]
            lappend queue [list $output [expr {$depth + 1}] [expr {$gates + 1}] [$inst getName] [[$inst getMaster] getName] gate [centre $inst]]
          }
        }
        register - macro {
          if {!$sampled && [$iterm isClocked]} {
            set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/$pin_name]
            if {[llength $pin] > 0} {
              set times [arrival $pin]
              if {[llength $times] == 2} {
                puts $arrivals "[$inst getName]/$pin_name\t[$net getName]\t[join $times \t]"
                set sampled 1
              }
            }
          }
        }
      }
    }
    puts $table [join [list [$net getName] $port_name $depth $gates $driver $driver_cell $driver_kind $driver_xy [join $loads " "]] \t]
  }
}
close $table
close $arrivals

# the spread over every register clock pin of clk
set latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [kind_of $inst] ne "register"} continue
  set times [arrival $pin]
  if {[llength $times] == 2} {
    lappend latencies [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  }
}
set sorted [lsort -real $latencies]
set count [llength $sorted]
puts [format "TREE latency clk ss: %d registers, min %.1f mean %.1f max %.1f ps" $count [lindex $sorted 0] \
  [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted end]]
