# synthesis
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# layout stages
run_layout = ILF_LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null || (tail -30 $(2); false)

# four-state simulation of the top $(1) from the file list that follows
simulate_rtl = poppy sim --threads $(THREADS) --top $(1) -f
simulate_netlist = poppy sim --threads $(THREADS) -nospecify --top $(1) -f
simulate_gates = poppy sim -nospecify --top scan_shift_tb -f

# equivalence
include tools/eqcheck.mk
EQUIV_TOOL_FILES := tools/eqcheck.mk tools/tools.mk
