source flow/settings.tcl

# options that only some routers take, from the tools' own file
set tree_options {}
if {[info exists ::env(ILF_LAYOUT_OPTIONS)]} {
  source $::env(ILF_LAYOUT_OPTIONS)
}
set build [expr {[info exists ::env(ILF_BUILD)] ? $::env(ILF_BUILD) : "build/ilf"}]

proc read_libraries {} {
  foreach library $::slow_libs { read_liberty $library }
}

# The delay cells join the repairs from the clock tree on. With them in the
# placement's repairs too, the tree builder made 4,721 buffers on the placed
# design against 2,711 (run r22).
proc choose_cells {} {
  set_dont_use $::dont_use
  unset_dont_use $::hold_cells
}

proc open_checkpoint {name} {
  read_libraries
  read_db $::build/$name.odb
  read_sdc $::flow_sdc
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}

proc source_hook {name} {
  if {[info exists ::env(ILF_SCAN)] && $::env(ILF_SCAN) eq "0"} {
    puts "WARNING: ILF_SCAN=0 leaves out $name, so the design has no scan"
    return
  }
  if {![file exists $name]} { error "$name is missing: the flow needs it for scan" }
  uplevel #0 [list source $name]
}
