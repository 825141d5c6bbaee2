THREADS ?= 4
BUILD := build/ilf
SIGNOFF_OUT ?= build/signoff-flow
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/ilf.toml
SIGNOFF_FAST_CONFIG ?= signoff/ilf_fast.toml
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_TARGET ?= final
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_LAYOUT_CHECKS ?= placement,macros,grid,routing,constrained,exceptions,slack,electrical

include tools/tools.mk

STAMP := scripts/stamp.sh
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl constraints/ilf_flow.sdc constraints/ilf.sdc tools/tools.mk tools/layout_options.tcl

-include flow/backend.mk
-include flow/checks.mk
-include flow/equiv.mk

.PHONY: signoff picture picture-case synth floorplan place early check-floorplan check-floorplan-case power-sources test FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_place.odb

$(BUILD):
	mkdir -p $@

# synthesis
$(BUILD)/synth.sum: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/ilf_flow.sdc constraints/ilf.sdc FORCE | $(BUILD)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	$(call synthesize,$@,$(BUILD),$(RTL_FILES)) > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; false)
	@grep -E "FLOW-040|FLOW-042" $(BUILD)/1_synth.log || true

# floorplan: outline, scan swap, macros, pins, power grid
$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl $(wildcard flow/scan_swap.tcl) $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/floorplan.tcl,$(BUILD)/2_1_floorplan.log)

$(BUILD)/macros.sum: $(BUILD)/2_1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/2_2_macros.odb: $(BUILD)/macros.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/macros.tcl,$(BUILD)/2_2_macros.log)

$(BUILD)/pins.sum: $(BUILD)/2_2_macros.odb flow/pins.tcl constraints/pin_order.txt $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/2_3_pins.odb: $(BUILD)/pins.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/pins.tcl,$(BUILD)/2_3_pins.log)

$(BUILD)/pdn.sum: $(BUILD)/2_3_pins.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/2_4_pdn.odb $(BUILD)/2_4_pdn.def &: $(BUILD)/pdn.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/pdn.tcl,$(BUILD)/2_4_pdn.log)

# placement
$(BUILD)/place.sum: $(BUILD)/2_4_pdn.odb flow/place.tcl flow/port_registers.tcl $(wildcard flow/scan_stitch.tcl) $(LAYOUT_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/place.sum
	ILF_BUILD=$(BUILD) $(call run_layout,flow/place.tcl,$(BUILD)/3_place.log)

# supply sources for the drop analysis
power-sources: $(BUILD)/2_4_pdn.def
	python3 scripts/power_sources.py $< > signoff/ilf_power.toml

# checks
early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_FAST_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

check-floorplan: $(BUILD)/3_place.def $(BUILD)/scan_chains.txt
	python3 scripts/check_floorplan.py $< flow/settings.tcl constraints/pin_order.txt $(BUILD)/scan_chains.txt

check-floorplan-case:
	! python3 scripts/check_floorplan.py tests/cases/pin_moved.def flow/settings.tcl constraints/pin_order.txt > $(BUILD)/pin_moved.txt
	grep -q "^FAIL pin_order" $(BUILD)/pin_moved.txt
	! python3 scripts/check_floorplan.py tests/cases/supply_strap_m5.def flow/settings.tcl constraints/pin_order.txt \
	  > $(BUILD)/supply_strap_m5.txt
	grep -q "^FAIL supply_on_signal_layers: 2 supply wires on signal layers, longest 100.00 um" $(BUILD)/supply_strap_m5.txt

# CI: the sign-off's bench checks go beside the build of the layout, and the
# layout's checks follow it
.PHONY: test test-bench test-layout

test:
	$(MAKE) -k -j 2 test-bench test-layout

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# the layout's checks go side by side once the layout is built, each with a
# share of the cores
.PHONY: test-layout-signoff test-layout-checks

test-layout:
	$(MAKE) $(FLOW_TARGET)
	$(MAKE) -k -j 4 early test-layout-signoff equiv test-layout-checks THREADS=4

test-layout-signoff:
	signoff run $(SIGNOFF_FAST_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci-layout

test-layout-checks:
	$(MAKE) check-floorplan check-floorplan-case scan-sim scan-sim-case picture-case clock-tree-picture-case
	$(MAKE) check-bench-rules check-reset-x check-slvt check-gated check-port-gates check-cases

# layout picture for the README, coloured by unit
LAYOUT_LEFS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

picture: $(BUILD)/6_final.def
	LAYOUT_WIDTH=300 $(PYTHON_EXE) scripts/layout_picture.py $< doc/layout.png $(LAYOUT_LEFS)

# the picture's count fails on a block with cells in no unit and a master missing from the LEFs
picture-case:
	mkdir -p $(BUILD)/checks
	rm -f $(BUILD)/checks/picture_unassigned.txt
	! $(PYTHON_EXE) scripts/layout_picture.py tests/cases/picture_unassigned/unassigned.def \
	  $(BUILD)/checks/picture_unassigned.png $(LAYOUT_LEFS) > /dev/null
	grep -q "^FAIL picture_unknown: 4 of 8 placed cells" $(BUILD)/checks/picture_unassigned.txt
	grep -q "^FAIL picture_count: 7 cells in the table, 8 placed in the DEF" $(BUILD)/checks/picture_unassigned.txt

# clock tree picture for the README
.PHONY: clock-tree-picture clock-tree-picture-case

clock-tree-picture: $(BUILD)/6_final.def
	LAYOUT_WIDTH=450 $(PYTHON_EXE) scripts/clock_tree_picture.py $< doc/clock_tree.png $(LAYOUT_LEFS)

# the clock tree picture stops, and writes no image, on a block with an unrouted clock tree
clock-tree-picture-case:
	mkdir -p $(BUILD)/checks
	rm -f $(BUILD)/checks/clock_tree_unrouted.png $(BUILD)/checks/clock_tree_unrouted.txt
	! $(PYTHON_EXE) scripts/clock_tree_picture.py tests/cases/clock_tree_unrouted/unrouted.def \
	  $(BUILD)/checks/clock_tree_unrouted.png $(LAYOUT_LEFS) > $(BUILD)/checks/clock_tree_unrouted.txt 2>&1
	grep -q "no routed wire on the 3 nets of the clk tree" $(BUILD)/checks/clock_tree_unrouted.txt
	test ! -e $(BUILD)/checks/clock_tree_unrouted.png

# the whole sign-off from a clean checkout, then the project's own checks and
# the power runs on the result
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release holds the release bars)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run own-checks power-runs power-checks

# one layout, signed off at each speed grade in turn
signoff-run: final gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/ilf || status=1; \
	signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/ilf_fast || status=1; \
	exit $$status

own-checks: views
	$(MAKE) equiv scan-sim check-floorplan check-views check-lef-pins check-bench-rules check-reset-x check-slvt check-gated check-port-gates

power-runs: final
	$(MAKE) -j 3 check-power-runs
	$(MAKE) -j 3 check-power-runs-fast

power-checks: power-runs
	$(MAKE) check-power-ratio check-power-goals check-power-goals-fast power-breakdown port-timing clock-tree

# Every phase runs, and a miss in one fails the target at the end. Each
# sign-off runs alone on the machine, since one takes up to 16 GB and the
# power runs beside it ran out of memory; the own checks and the power runs
# then go side by side.
SIDE_THREADS ?= 4

signoff: final gds views
	status=0; \
	$(MAKE) -k signoff-run || status=1; \
	$(MAKE) -k -j 2 own-checks power-runs THREADS=$(SIDE_THREADS) || status=1; \
	$(MAKE) -k power-checks || status=1; \
	exit $$status
