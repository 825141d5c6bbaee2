# Functional ECO on the frozen design's final layout
#
# The frozen design's RTL, scripts and layout stay as they are. eco/*.patch
# holds the change to the RTL, the model, the testbench and the specification;
# it is applied to a copy, which is synthesized again. The registers whose
# next-state cones changed get the new cones in the frozen final database, and
# the result is filled, checked and written like any final layout.

ECO_BUILD := build/ilf_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb sim tests/model doc/specification.rst

ifeq ($(ECO_FROM),)

.PHONY: eco-src eco-synth eco-final eco-views eco-signoff

# the patched copy and its design description
$(ECO_BUILD)/src.sum: $(ECO_PATCHES) design.json scripts/eco_design.py \
  $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort) FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp -r rtl model tb sim $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	cp doc/specification.rst $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

eco-src: $(ECO_BUILD)/design.json

# any target of the ECO's build, made from the frozen build
ECO_MAKE = $(MAKE) ECO_FROM=$(BUILD) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json \
  SIGNOFF_CONFIG=signoff/ilf_eco.toml SIGNOFF_NAME=ilf_eco SIGNOFF_OUT=$(SIGNOFF_OUT)/eco

eco-synth: $(ECO_BUILD)/design.json
	$(ECO_MAKE) synth

eco-final: $(ECO_BUILD)/design.json $(BUILD)/6_final.odb $(BUILD)/1_synth.v
	$(ECO_MAKE) final gds

eco-views: eco-final
	$(ECO_MAKE) views

# slack into the replaced cones before and after, setup at ss and hold at ff,
# each layout with its own extraction, a session a corner
.PHONY: eco-timing
eco-timing: eco-final
	mkdir -p $(ECO_BUILD)/checks
	for design in $(BUILD) $(ECO_BUILD); do for corner in ss ff; do \
	  ECO_CORNER=$$corner ECO_CONES=$(ECO_BUILD)/eco_cones.tcl ECO_REPORT=$$design/eco_timing_$$corner.tsv \
	  ILF_BUILD=$$design $(call run_layout,scripts/eco_timing.tcl,$$design/eco_timing_$$corner.log) || exit 1; \
	  echo "$$design: $$(grep '^cones' $$design/eco_timing_$$corner.log)"; \
	done; done | tee $(ECO_BUILD)/checks/eco_timing.txt

# the ECO's layout by unit, with its new cells and rerouted wires marked
.PHONY: eco-picture
eco-picture: eco-final
	LAYOUT_WIDTH=300 $(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/6_final.def doc/layout_eco.png \
	  $(LAYOUT_LEFS) --changes $(ECO_BUILD)/eco_changes.tsv

# the [frozen] table of the ECO's sign-off, renewed after a change of the ECO
.PHONY: eco-frozen
eco-frozen: eco-final
	python3 scripts/eco_frozen.py $(ECO_BUILD)/eco_changes.tsv --start $(BUILD)/6_final.def \
	  --roots $$(sed -n 's/.*roots \([0-9]*\) .*/\1/p' $(ECO_BUILD)/eco_cones.tcl) > signoff/ilf_eco_frozen.toml

# sign-off and the project's checks on the ECO
.PHONY: eco-signoff-run eco-own-checks eco-power-runs eco-power-checks
eco-signoff-run eco-own-checks eco-power-runs eco-power-checks: eco-%: $(ECO_BUILD)/design.json $(BUILD)/6_final.odb
	$(ECO_MAKE) $*

else

# new cones into the frozen database, placed and routed with every other cell held
ECO_CONES := $(BUILD)/eco_cones.tcl
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavor,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)))

$(BUILD)/eco.sum: $(BUILD)/1_synth.v $(ECO_FROM)/1_synth.v $(ECO_FROM)/6_final.v $(ECO_FROM)/6_final.def \
  scripts/eco_cones.py flow/functional_eco.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/5_eco.odb $(ECO_CONES) &: $(BUILD)/eco.sum
	python3 scripts/eco_cones.py --frozen-synth $(ECO_FROM)/1_synth.v --patched-synth $(BUILD)/1_synth.v \
	  --frozen-final $(ECO_FROM)/6_final.v --lef $(KIT_LEFS) --liberty $(ECO_LIBERTY) --out $(ECO_CONES) > $(BUILD)/eco_cones.log \
	  || (tail -20 $(BUILD)/eco_cones.log; false)
	ECO_FROM=$(ECO_FROM) ILF_BUILD=$(BUILD) $(call run_layout,flow/functional_eco.tcl,$(BUILD)/5_eco.log)

# fill, checks and outputs as for any final layout
$(BUILD)/final.sum: $(BUILD)/5_eco.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.sdc &: $(BUILD)/final.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/final.tcl,$(BUILD)/6_final.log)

# the chains and the floorplan are the frozen design's
$(BUILD)/scan_chains.txt: $(ECO_FROM)/scan_chains.txt
	cp $< $@

FLOORPLAN_DEF := $(BUILD)/6_final.def

endif
