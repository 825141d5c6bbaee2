# models of the small block, written with sta from this folder once for each mode and corner:
#   MODE=func CORNER=ss sta -no_init -no_splash -exit models.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set label [string toupper $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_RVT_${label}_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${label}_nldm_220122.lib.gz
read_verilog ilf.v
link_design ilf
read_sdc ilf_$mode.sdc
read_spef ilf.spef
write_timing_model -library_name ilf_${mode}_$corner ilf_${mode}_$corner.model

set stream [open ilf_${mode}_$corner.model]
set model [read $stream]
close $stream
file delete ilf_${mode}_$corner.model
set stream [open ilf_${mode}_$corner.lib w]
puts $stream "/* written by models.tcl from ilf.v and ilf_$mode.sdc */"
puts -nonewline $stream $model
close $stream
