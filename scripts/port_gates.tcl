# Stream inputs against clock gates and registers, on a netlist.
# Writes a line for each clock-gate enable that a stream input reaches through
# logic (a miss) and, for each stream input, the registers that it reaches
# without a register between, then one summary line. PORT_NETLIST names the
# netlist, PORT_TOP its top and PORT_REPORT the output.
source flow/settings.tcl

set netlist $::env(PORT_NETLIST)
set top [expr {[info exists ::env(PORT_TOP)] ? $::env(PORT_TOP) : "ilf"}]
set out [open $::env(PORT_REPORT) w]

foreach library $slow_libs {
  read_liberty $library
}
read_verilog $netlist
link_design $top

set inputs {in_valid in_data[*] par_valid par_data[*] out_ready}
set ports [get_ports -quiet $inputs]
if {[llength $ports] == 0} {
  puts $out "FAIL port_gates: no stream input found in $netlist"
  close $out
  exit 1
}

set misses 0
set reached {}
foreach port $ports {
  set name [get_full_name $port]
  set registers {}
  foreach end [get_fanout -from $port -endpoints_only] {
    if {[get_property $end is_port]} continue
    set inst [get_property $end instance]
    set cell [get_property [get_property $inst liberty_cell] name]
    if {[string match ICG* $cell]} {
      if {[get_property $end lib_pin_name] eq "ENA"} {
        puts $out "miss\t$name\t[get_full_name $end]"
        incr misses
      }
      continue
    }
    lappend registers [get_full_name $inst]
  }
  set registers [lsort -unique $registers]
  puts $out "port\t$name\t[llength $registers]\t[join $registers { }]"
  dict set reached $name [llength $registers]
}

set most 0
dict for {name count} $reached {
  if {$count > $most} { set most $count; set widest $name }
}
if {$misses > 0} {
  puts $out "FAIL port_gates: $misses clock-gate enables reached from stream inputs in $netlist"
} else {
  puts $out "PASS port_gates: no clock-gate enable reached from [llength $ports] stream inputs; at most $most registers from one ($widest)"
}
close $out
exit [expr {$misses > 0}]
