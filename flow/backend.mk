PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SRAM_MODELS ?= $(wildcard sim/fakeram_256x128.v sim/fakeram7_256x32.v)

.PHONY: cts route eco final gds views scan-sim scan-sim-case

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds
VIEW_MODES := func func_fast shift
VIEWS := $(addprefix $(BUILD)/views/ilf,.gds .lef .v .spef _pins.txt) \
  $(foreach mode,$(VIEW_MODES),$(BUILD)/views/ilf_$(mode).sdc $(BUILD)/views/ilf_$(mode)_ss.lib $(BUILD)/views/ilf_$(mode)_ff.lib)
views: $(VIEWS)

# clock tree
$(BUILD)/cts.sum: $(BUILD)/3_place.odb flow/cts.tcl flow/port_registers.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/cts.tcl,$(BUILD)/4_cts.log)

# routing
$(BUILD)/route.sum: $(BUILD)/4_cts.odb flow/route.tcl flow/port_registers.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/5_route.odb: $(BUILD)/route.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/route.tcl,$(BUILD)/5_route.log)

# repair on extracted wires
$(BUILD)/eco.sum: $(BUILD)/5_route.odb flow/eco.tcl flow/port_registers.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/5_eco.odb: $(BUILD)/eco.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/eco.tcl,$(BUILD)/5_eco.log)

# fill, checks and the layout out
$(BUILD)/final.sum: $(BUILD)/5_eco.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.sdc &: $(BUILD)/final.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/final.tcl,$(BUILD)/6_final.log)

# The technology file names its LEFs relative to the DEF, and a GDS streamed
# with the wrong ones loses its vias with only a warning, so each run writes
# its own next to the DEF.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(KIT_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ilf -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/6_gds.log; rm -f $@; false)
	@! grep -i "warning\|error" $(BUILD)/6_gds.log | grep -v "DEF UNITS does not match\|Matches GDS_ALLOW_EMPTY" \
	  || (rm -f $@; false)

# hand-off views: the constraints of each sign-off mode, and its models a session for each corner
$(BUILD)/views/ilf_%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef constraints/ilf_%.sdc flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(BUILD)/views
	VIEW_MODE=$* VIEW_CORNER= ILF_BUILD=$(BUILD) $(call run_layout,flow/views.tcl,$(BUILD)/views/ilf_$*_sdc.log)

$(BUILD)/views/ilf_func_fast_%.lib: $(BUILD)/views/ilf_func_fast.sdc $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(LAYOUT_COMMON)
	VIEW_MODE=func_fast VIEW_CORNER=$* ILF_BUILD=$(BUILD) $(call run_layout,flow/views.tcl,$(BUILD)/views/ilf_func_fast_$*.log)

$(BUILD)/views/ilf_func_%.lib: $(BUILD)/views/ilf_func.sdc $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(LAYOUT_COMMON)
	VIEW_MODE=func VIEW_CORNER=$* ILF_BUILD=$(BUILD) $(call run_layout,flow/views.tcl,$(BUILD)/views/ilf_func_$*.log)

$(BUILD)/views/ilf_shift_%.lib: $(BUILD)/views/ilf_shift.sdc $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(LAYOUT_COMMON)
	VIEW_MODE=shift VIEW_CORNER=$* ILF_BUILD=$(BUILD) $(call run_layout,flow/views.tcl,$(BUILD)/views/ilf_shift_$*.log)

# The views of the flow's own mode are removed, so that no folder hands them off.
$(BUILD)/views/ilf.lef $(BUILD)/views/ilf_pins.txt $(BUILD)/views/ilf.v $(BUILD)/views/ilf.spef &: \
  $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.spef flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/ilf.sdc $(BUILD)/views/ilf_ss.lib $(BUILD)/views/ilf_ff.lib $(BUILD)/views/ilf_ss.log $(BUILD)/views/ilf_ff.log
	VIEW_MODE= VIEW_CORNER= ILF_BUILD=$(BUILD) $(call run_layout,flow/views.tcl,$(BUILD)/views/ilf.log)

$(BUILD)/views/ilf.gds: $(BUILD)/6_final.gds
	mkdir -p $(BUILD)/views
	cp $< $@

# scan shift through every chain of the final netlist
scan-sim: $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	scripts/scan_shift_sim --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains.txt \
	  --models $(SRAM_MODELS) --simulator "$(simulate_gates)" --work $(BUILD)/scan_sim

scan-sim-case:
	! scripts/scan_shift_sim --top scan_chain_skip --netlist tests/cases/scan_chain_skip/netlist.v \
	  --chains tests/cases/scan_chain_skip/chains.txt --simulator "$(simulate_gates)" \
	  --work $(BUILD)/scan_sim_case > $(BUILD)/scan_sim_case.txt 2>&1
	grep -q "^chain 1: 3 stages, [1-9][0-9]* wrong bits" $(BUILD)/scan_sim_case.txt
	grep -q "^chain 0: 3 stages, 0 wrong bits" $(BUILD)/scan_sim_case.txt
