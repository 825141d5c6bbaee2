source flow/common.tcl

# repaired design at both corners
define_corners ss ff
foreach library $slow_libs {
  read_liberty -corner ss $library
}
foreach library $fast_libs {
  read_liberty -corner ff $library
}
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script

# fill
filler_placement $fill_masters
global_connect
check_placement

# checks
set block [ord::get_db_block]
set failures {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -error_file $build/6_grid_[$net getName].rpt} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}
set antenna_violations [check_antennas -report_file $build/6_antenna.rpt]
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations"
}
drt::check_drc -output_file $build/6_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  lappend failures "[$markers getMarkerCount] routing rule violations"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted nets without wires"
}

if {[llength $failures] > 0} {
  save_checkpoint 6_final_failed
  error "final checks failed: [join $failures {; }]"
}

# layout and netlist, before extraction drops the router's patches
save_checkpoint 6_final
write_def $build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"
        || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v
write_sdc $build/6_final.sdc

# extracted timing at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_checks -path_delay max -group_path_count 20 -format end > $build/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/6_final_paths.rpt
report_worst_slack -max > $build/6_final_slack.rpt
report_worst_slack -min >> $build/6_final_slack.rpt
report_tns >> $build/6_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_final_slack.rpt
report_clock_skew -setup >> $build/6_final_slack.rpt
report_clock_skew -hold >> $build/6_final_slack.rpt

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    analyze_power_grid -net [$net getName] -corner ss > $build/6_drop_[$net getName].rpt
  }
}
