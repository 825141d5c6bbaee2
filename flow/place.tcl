source flow/common.tcl
open_checkpoint 2_4_pdn

# first placement
global_placement -timing_driven -density $place_density

# scan chains by placement
set scan_chain_file $build/scan_chains.txt
source_hook flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/3_place_slack.rpt
report_tns >> $build/3_place_slack.rpt
report_design_area >> $build/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/3_place_paths.rpt

save_checkpoint 3_place
write_def $build/3_place.def
