lassign $argv folder hints threads
set sources [lrange $argv 3 end]

# The flow's own script runs unchanged, and the same inputs give the same
# netlist byte for byte. Its one synthesize call also writes the stages and
# hints, and the libraries it reads are listed for the reference and the job.
set libraries {}
rename read_liberty read_liberty_plain
proc read_liberty {args} {
  read_liberty_plain {*}$args
  lappend ::libraries {*}[lindex $args end]
}

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::hints
  write_hints $::hints
}

set argv [list $folder/1_synth.v $folder $threads {*}$sources]
source tools/synth.tcl

set list [open $folder/libraries.txt w]
puts $list [join $libraries \n]
close $list
