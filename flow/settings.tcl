# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} { file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set line_buffer_master fakeram_256x128
set offset_master fakeram7_256x32
set macro_lefs [list $platform/lef/$line_buffer_master.lef $platform/lef/$offset_master.lef]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl

# timing views, standard cells first so that their units stand
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
  lappend slow_libs $library_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $library_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
}
lappend slow_libs $library_dir/$line_buffer_master.lib $library_dir/$offset_master.lib
set fast_libs {}
foreach flavor {LVT RVT SLVT} {
  lappend fast_libs $library_dir/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[glob $library_dir/asap7sc7p5t_${group}_${flavor}_FF_nldm_2*.lib.gz]
  }
}
lappend fast_libs $library_dir/$line_buffer_master.lib $library_dir/$offset_master.lib
set extraction_rules $platform/rcx_patterns.rules
set flow_sdc constraints/ilf_flow.sdc

# cells kept out of repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}
# The delay cells are let back in for hold. HB4xp67 gives about twice the delay
# of a BUFx4 for the same area at SS, and release 1.1 spent 2,566 BUFx2 and
# BUFx4 cells, some 210 um2, on hold.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# floorplan
set utilization 0.63
set aspect_ratio 2.0
# outline frozen with the RTL; the floorplan derives it again from the synthesized
# area and stops if that would move the die area by more than the tolerance
set die_width 163.35
set outline_tolerance 0.03
set core_margin 2.16
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

# macros
set luma_pattern *luma*
set chroma_pattern *chroma*
set pin_channel 10.0
set back_gap 2.0
set macro_halo 1.0
set row_min_width 12.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_order_file constraints/pin_order.txt
set west_pin_layer M4
set south_pin_layer M5
set south_pin_pitch_max 2.0

# power grid
# Each M8 strap lies on a rail of its own net, every third one, so that the rails
# between them reach the M9 straps past them; the M9 straps are the block's pins.
set rail_width 0.018
set strap_layers {M8 M9}
set lower_strap_width 0.3
set lower_strap_pitch 1.62
set lower_strap_offset 0.54
set upper_strap_width 1.6
set upper_strap_pitch 10.0
set upper_strap_offset 2.5
set strap_cut_pitch 0.114
# stacks under each M9 strap, side by side
set rail_stack_columns 2
set pin_stack_columns 4
set stack_column_pitch 0.384
# columns of stacks from the SRAM pins to M8 between the M9 straps, for each net, and
# how far beyond an M8 strap a pin may lie to take one
set pin_column_pitch 2.0
set pin_jog 0.45
# a rail end this far past its last stack takes a stack of its own, set in from the end
set rail_end_reach 2.0
set rail_end_inset 0.2
# rails and SRAM pins without a stack of their own join a stacked neighbour within this span
set stack_max_bridge 3.0

# placement
set place_density 0.70
set setup_margin 10
# register of a stream port this far inside the core from its pin, um
set port_register_inset 1.0
# most registers of an output port that are placed beside its pin
set port_register_group 6
# flavour of the input port registers
set port_register_flavor SL

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_cell ICGx2_ASAP7_75t_SL
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
# clock of the stream ports' registers against the tree, ps
set port_register_latency -5
set clock_max_slew 40
set clock_cluster_size 30
set clock_cluster_diameter 50
set hold_margin 10

# routing
set routing_adjustment 0.25

# repair on extracted wires
set eco_max_slew 300
# Setup is held at or above the 14.2 ps of release 1.0.1. On the layout of
# release 1.1 the flow's extraction read 13.7 ps where sign-off read 14.9 ps.
set eco_setup_margin 15
set diode_master ""

# finishing
set fill_masters {}
foreach flavor {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${master}_ASAP7_75t_${flavor}
  }
}
