lassign $argv netlist report_dir threads
set sources [lrange $argv 3 end]
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# standard cells at SS, then the SRAMs, whose Liberty is in ns and pF
foreach flavor {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x32.lib

# barred cells
# the smallest drives crowd the routing, SDF cells come with scan, and only
# flops that have a scan twin (DFFHQN to SDFH) are used
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICGx*DC* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# registers keep their names and stay, so later checks pair them with the RTL
set_register_policy keep
set_keep_registers

read_rtl -top ilf {*}$sources

# clock gates on the flop enables, except where a stream input drives the
# enable: those registers keep their multiplexer (clocking notes, Stream inputs)
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -except {
  u_output.out_data* u_output.out_last* u_output.read_pointer* u_output.write_pointer*
}

# SLVT costs leakage in idle power, so its cells count larger
set_layout_estimate -figures {leak_price 0.12}

read_sdc -read_dir /opt/signoff constraints/ilf_flow.sdc
synthesize -goal balanced

report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_estimate -path_count 10 > $report_dir/synth_estimate.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist $netlist
