# synthesis
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# layout stages
run_layout = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null || (tail -30 $(2); false)
