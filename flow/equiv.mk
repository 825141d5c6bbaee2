EQUIV := $(BUILD)/equiv
EQUIV_TOP := ilf
EQUIV_CLOCKS := clk ring_clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_UNCOMPARED := scan_out
EQUIV_WALL_SECONDS ?= 1200
EQUIV_CASE_WALL_SECONDS ?= 3600
EQUIV_MEMORY_GB ?= 8

.PHONY: equiv equiv-case

equiv: $(EQUIV)/final.pass

# hints from a second synthesis, which has to rebuild the flow's netlist
$(EQUIV)/synth/1_synth.v $(EQUIV)/synth/libraries.txt &: $(BUILD)/1_synth.v tools/equiv_synth.tcl tools/synth.tcl
	rm -rf $(EQUIV)/synth $(EQUIV)/in/hints
	mkdir -p $(EQUIV)/synth $(EQUIV)/in
	$(call equiv_synthesize,$(EQUIV)/synth,$(EQUIV)/in/hints,$(RTL_FILES)) > $(EQUIV)/synth.log 2>&1 \
	  || (tail -20 $(EQUIV)/synth.log; false)
	cmp $(EQUIV)/synth/1_synth.v $(BUILD)/1_synth.v || (rm -f $(EQUIV)/synth/1_synth.v; false)

$(EQUIV)/in/ref.v: $(RTL_FILES) $(EQUIV)/synth/libraries.txt $(EQUIV_TOOL_FILES) flow/equiv.mk
	$(call equiv_reference,$@,$(EQUIV)/synth/libraries.txt,$(EQUIV_UNCOMPARED),$(RTL_FILES)) \
	  > $(EQUIV)/ref.log 2>&1 || (tail -20 $(EQUIV)/ref.log; rm -f $@; false)

$(EQUIV)/in/final.v: $(BUILD)/6_final.v scripts/remove_ports.py
	mkdir -p $(EQUIV)/in
	python3 scripts/remove_ports.py --top $(EQUIV_TOP) $< $@ $(EQUIV_UNCOMPARED)

# final netlist against the RTL
$(EQUIV)/final.pass: $(EQUIV)/in/final.v $(EQUIV)/in/ref.v $(EQUIV)/synth/1_synth.v $(EQUIV_TOOL_FILES) flow/equiv.mk
	rm -f $@
	$(call equiv_job,$(EQUIV),final,$(EQUIV)/synth/libraries.txt)
	$(call equiv_prove,$(EQUIV),final) || (tail -5 $(EQUIV)/final.out; false)
	$(call equiv_verdict,$(EQUIV),final)
	touch $@

# One port buffer of a copy is turned into an inverter. Showing a difference
# takes the checker 6 minutes on an idle machine and 20 on a busy one, far
# longer than the proof, so the case has a budget of its own.
equiv-case: EQUIV_WALL_SECONDS = $(EQUIV_CASE_WALL_SECONDS)
equiv-case: $(EQUIV)/in/final.v $(EQUIV)/in/ref.v $(EQUIV)/synth/1_synth.v
	sed -f tests/cases/equiv_broken/break.sed $(EQUIV)/in/final.v > $(EQUIV)/in/broken.v
	! cmp -s $(EQUIV)/in/final.v $(EQUIV)/in/broken.v
	$(call equiv_job,$(EQUIV),broken,$(EQUIV)/synth/libraries.txt)
	$(call equiv_differs,$(EQUIV),broken,out_valid)
	$(call equiv_verdict,$(EQUIV),broken)
