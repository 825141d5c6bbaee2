source flow/common.tcl
open_checkpoint 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# line buffer banks
# pins sit on the left edge of an R0 macro: the west macro faces the logic strip,
# and the others pair up MY and R0 across a shared pin channel
set luma [instances_of $line_buffer_master $luma_pattern]
set chroma [instances_of $line_buffer_master $chroma_pattern]
if {[llength $luma] != 5 || [llength $chroma] != 5} {
  error "expected five luma and five chroma line buffer SRAMs, found [llength $luma] and [llength $chroma]"
}
lassign [macro_size $line_buffer_master] bank_width bank_height
set bank_orientations {R0 MY R0 MY R0}
set bank_span [expr {5 * $bank_width + 2 * $pin_channel + 2 * $back_gap}]
set bank_left [expr {$core_right - $bank_span}]

set x $bank_left
foreach orientation $bank_orientations luma_name $luma chroma_name $chroma {
  place_macro -macro_name $luma_name -location [list $x [expr {$core_top - $bank_height}]] -orientation $orientation
  place_macro -macro_name $chroma_name -location [list $x $core_bottom] -orientation $orientation
  set gap [expr {$orientation eq "MY" ? $pin_channel : $back_gap}]
  set x [expr {$x + $bank_width + $gap}]
}

# CC-SAO offset SRAMs
# two columns of three on the east edge of the middle band, pins facing west,
# and copy k in row k/2 from the north, next to lane k
set offsets [instances_of $offset_master]
if {[llength $offsets] != 6} { error "expected six CC-SAO offset SRAMs, found [llength $offsets]" }
lassign [macro_size $offset_master] offset_width offset_height
set band_top [expr {$core_top - $bank_height}]
set band_bottom [expr {$core_bottom + $bank_height}]
set row_gap [expr {($band_top - $band_bottom - 3 * $offset_height) / 4}]
set east_column [expr {$core_right - $offset_width}]
set west_column [expr {$east_column - $pin_channel - $offset_width}]
foreach name $offsets copy {0 1 2 3 4 5} {
  set row [expr {$copy / 2}]
  set x [expr {$copy % 2 ? $east_column : $west_column}]
  set y [expr {$band_top - ($row + 1) * ($row_gap + $offset_height)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# taps and keep-outs
# row pieces narrower than row_min_width are dropped, so the pin channels and the gaps
# between stacked SRAMs hold no cells and keep their tracks for the SRAM pins
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_checkpoint 2_2_macros
