source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $build/1_synth.v
link_design ilf
read_sdc $flow_sdc
source $rc_script

# area after scan insertion
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  # flops are counted as the scan twins that replace them after this stage
  set twin [$database findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {$twin ne "NULL"} { set master $twin }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# The derived die keeps the aspect ratio, and its width is a multiple of 0.27 um so
# that the core takes whole sites and rows. The frozen outline is used unless the
# synthesized area has moved the derived one too far.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set slope [expr {$margin * ($aspect_ratio - 1)}]
set core_width [expr {(-$slope + sqrt($slope * $slope + $aspect_ratio * $core_target)) / $aspect_ratio}]
set derived_width [expr {ceil(($core_width + 2 * $margin) / 0.27) * 0.27}]
set derived_area [expr {$aspect_ratio * $derived_width * $derived_width}]
set die_height [expr {$aspect_ratio * $die_width}]
set change [expr {$derived_area / ($die_width * $die_height) - 1}]
puts [format "outline: cells %.0f um2, macros %.0f um2, derived die %.2f x %.2f um (%+.1f%%), frozen die %.2f x %.2f um" \
  $cell_area $macro_area $derived_width [expr {$aspect_ratio * $derived_width}] [expr {100 * $change}] $die_width $die_height]
if {abs($change) > $outline_tolerance} {
  error "the synthesized area moves the outline by [format %+.1f%% [expr {100 * $change}]]: derive it again"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $tracks_script

source_hook flow/scan_swap.tcl

save_checkpoint 2_1_floorplan
