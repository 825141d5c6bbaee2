# Port registers of the wide streams against the mean clock arrival, at one
# corner a session. Writes one line a register, then a summary a stream.
source flow/common.tcl

set corner $::env(PORT_CORNER)
set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "6_final"}]
set out $::env(PORT_REPORT)

# libraries of the corner
set libraries [dict create ss $slow_libs ff $fast_libs tt {}]
foreach flavor {LVT RVT SLVT} {
  dict lappend libraries tt $library_dir/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    dict lappend libraries tt [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*]] 0]
  }
}
dict lappend libraries tt $library_dir/$line_buffer_master.lib $library_dir/$offset_master.lib
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/ilf_func.sdc
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mean [mean_clock_arrival clk]

# midpoint of the early and late arrival of a rising clock at a pin
proc clock_mid {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  list [expr {($early + $late) / 2}] $early $late
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set streams [dict create \
  in {in_valid in_data[*] in_ready} \
  par {par_valid par_data[*] par_ready} \
  out {out_valid out_data[*] out_ready}]

set report [open $out w]
puts $report [format "# corner %s, stage %s, mean clk arrival %.1f ps" $corner $stage $mean]
puts $report "stream\tport\tregister\toffset_ps\tearly_ps\tlate_ps\tdistance_um\thold_buffers"
dict for {stream patterns} $streams {
  set offsets {}
  set distances {}
  set padded 0
  set buffers 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    lassign [pin_centre [$block findBTerm $name]] px py
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
      set cells [get_fanout -from $port -only_cells]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
      set cells [get_fanin -to $port -only_cells]
    }
    set hold 0
    foreach cell $cells {
      if {[string match hold* [get_full_name $cell]]} { incr hold }
    }
    incr buffers $hold
    if {$hold > 0} { incr padded }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set inst [get_property $end instance]
      if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin] == 0} continue
      lassign [clock_mid $clock_pin] mid early late
      set dbinst [$block findInst [get_full_name $inst]]
      set box [$dbinst getBBox]
      set rx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ry [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {(abs($rx - $px) + abs($ry - $py)) / double($dbu)}]
      lappend offsets [expr {$mid - $mean}]
      lappend distances $distance
      puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $stream $name [get_full_name $inst] \
        [expr {$mid - $mean}] $early $late $distance $hold]
    }
  }
  set count [llength $offsets]
  set sorted [lsort -real $offsets]
  puts [format "ports %s %s: %d registers, offset %.1f to %.1f ps (mean %.1f), distance to pin mean %.1f max %.1f um, %d ports padded with %d hold buffers" \
    $corner $stream $count [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$offsets] / $count}] \
    [expr {[tcl::mathop::+ {*}$distances] / $count}] [tcl::mathfunc::max {*}$distances] $padded $buffers]
}
close $report

# worst slack of each stream, at its ports
dict for {stream patterns} $streams {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    set setup [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_min }]]
    puts [format "ports %s %s %ss: setup %.1f ps, hold %.1f ps" $corner $stream $direction $setup $hold]
  }
}
