EQUIV := $(BUILD)/equiv
EQUIV_TOP := ilf
EQUIV_CLOCKS := clk ring_clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_UNCOMPARED := scan_out
EQUIV_WALL_SECONDS ?= 1200
EQUIV_CASE_WALL_SECONDS ?= 3600
EQUIV_MEMORY_GB ?= 8

.PHONY: equiv equiv-case

ifeq ($(ECO_FROM),)
equiv: $(EQUIV)/final.pass
else
# The ECO's netlist keeps the frozen synthesis's logic outside the new cones,
# which the patched synthesis's hints don't describe. So the proof has two
# steps: the patched RTL against its synthesis, with the hints, and that
# synthesis against the ECO's netlist, register by register.
equiv: $(EQUIV)/synthesized.pass $(EQUIV)/synthesized_final.pass

$(EQUIV)/in/synthesized.v: $(BUILD)/1_synth.v scripts/remove_ports.py
	mkdir -p $(EQUIV)/in
	python3 scripts/remove_ports.py --top $(EQUIV_TOP) $< $@ $(EQUIV_UNCOMPARED)

$(EQUIV)/synthesized.pass: $(EQUIV)/in/synthesized.v $(EQUIV)/in/ref.v $(EQUIV)/synth/1_synth.v $(EQUIV_TOOL_FILES) flow/equiv.mk
	rm -f $@
	$(call equiv_job,$(EQUIV),synthesized,$(EQUIV)/synth/libraries.txt)
	$(call equiv_prove,$(EQUIV),synthesized) || (tail -5 $(EQUIV)/synthesized.out; false)
	$(call equiv_verdict,$(EQUIV),synthesized)
	touch $@

$(EQUIV)/synthesized_final.pass: $(EQUIV)/in/synthesized.v $(EQUIV)/in/final.v $(EQUIV)/synth/libraries.txt $(EQUIV_TOOL_FILES) flow/equiv.mk
	rm -f $@
	$(call equiv_paired_job,$(EQUIV),synthesized,final,$(EQUIV)/synth/libraries.txt)
	$(call equiv_prove,$(EQUIV),synthesized_final) || (tail -5 $(EQUIV)/synthesized_final.out; false)
	$(call equiv_verdict,$(EQUIV),synthesized_final)
	touch $@

# One XOR of the new cones is made an XNOR in a copy of the ECO's netlist.
.PHONY: eco-equiv-case
eco-equiv-case: $(EQUIV)/in/synthesized.v $(EQUIV)/in/final.v $(EQUIV)/synth/libraries.txt
	sed -E '0,/ XOR2(x[0-9]+_ASAP7_75t_[A-Z]+) eco_cell_/s// XNOR2\1 eco_cell_/' $(EQUIV)/in/final.v > $(EQUIV)/in/broken.v
	! cmp -s $(EQUIV)/in/final.v $(EQUIV)/in/broken.v
	$(call equiv_paired_job,$(EQUIV),synthesized,broken,$(EQUIV)/synth/libraries.txt)
	$(call equiv_paired_differs,$(EQUIV),synthesized_broken,g_lane\[[0-5]\]\.u_lane\.lane_out)
	$(call equiv_verdict,$(EQUIV),synthesized_broken)
endif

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
