CHECKS := $(BUILD)/checks
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*VT_SS_*.lib*) \
  $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_256x32.lib
CHECK_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x32.v
CHECK_NETLISTS = $(BUILD)/1_synth.v $(wildcard $(BUILD)/6_final.v)
RESET_X_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: check-reset-x check-slvt check-gated check-power-ratio check-power-runs check-bench-rules \
  check-reset-x-case check-slvt-case check-gated-case check-power-ratio-case check-bench-rules-case check-cases

# no control output unknown after reset
check-reset-x: $(RESET_X_NETLIST)
	python3 scripts/check_reset_x.py --simulator "$(call simulate_rtl,reset_x_tb)" --design $(DESIGN_JSON) --root . \
	  --work $(CHECKS)/reset_x_rtl --models sim/ICGx1_ASAP7_75t_R.v $(CHECK_SRAM_MODELS)
	python3 scripts/check_reset_x.py --simulator "$(call simulate_netlist,reset_x_tb)" \
	  --work $(CHECKS)/reset_x_netlist --netlist $(RESET_X_NETLIST) --models $(CHECK_SRAM_MODELS)

check-reset-x-case:
	mkdir -p $(CHECKS)
	! python3 scripts/check_reset_x.py --simulator "$(call simulate_rtl,reset_x_tb)" \
	  --work $(CHECKS)/reset_x_case --design tests/cases/reset_x_unknown/design.json > $(CHECKS)/reset_x_case.txt
	grep -q "^FAIL reset_x in_ready: [1-9][0-9]* of [1-9][0-9]* samples unknown" $(CHECKS)/reset_x_case.txt
	grep -q "^PASS reset_x par_ready: 0 of" $(CHECKS)/reset_x_case.txt
	! python3 scripts/check_reset_x.py --simulator "$(call simulate_netlist,reset_x_tb)" \
	  --work $(CHECKS)/reset_x_case_netlist --netlist tests/cases/reset_x_unknown/netlist.v > $(CHECKS)/reset_x_case_netlist.txt
	grep -q "^FAIL reset_x in_ready: [1-9][0-9]* of [1-9][0-9]* samples unknown" $(CHECKS)/reset_x_case_netlist.txt
	grep -q "^PASS reset_x par_ready: 0 of" $(CHECKS)/reset_x_case_netlist.txt

# gate and line-buffer rules, on the RTL with the testbench's probes bound
BENCH_RULES := python3 scripts/check_bench_rules.py --simulator "$(call simulate_rtl,ilf_tb)" --design $(DESIGN_JSON) --root .
BENCH_RULE_CASES := mutant_bif_strength mutant_reader_running mutant_context_gate \
  mutant_entry_write_held mutant_head_gate_shown mutant_head_hold_unready mutant_beat_data_swapped \
  mutant_param_load_valid mutant_row_unqualified mutant_reserved_unqualified mutant_ctu_end_ignored \
  mutant_ctx_load_column mutant_ctx_load_next mutant_param_kept_untaken mutant_param_ready_unheld \
  mutant_read_gate_open mutant_read_gate_late
BENCH_RULE_RUN := test=core_reset,seed=3

# cases that core_reset misses, with the run that fails them
BENCH_RULE_RUN.mutant_entry_write_held := test=stalls,seed=2
BENCH_RULE_RUN.mutant_head_hold_unready := test=stalls,seed=2
BENCH_RULE_RUN.mutant_reserved_unqualified := test=stalls,seed=2
BENCH_RULE_RUN.mutant_param_kept_untaken := test=stalls,seed=2
# the testbench's runs never drop in_valid between beats (0, 63) and (1, 0);
# this seed of the stall run does
BENCH_RULE_RUN.mutant_ctx_load_next := test=stalls,seed=3

bench_rule_run = $(or $(BENCH_RULE_RUN.$(1)),$(BENCH_RULE_RUN))
BENCH_RULE_RUNS = $(sort $(foreach case,$(BENCH_RULE_CASES),$(call bench_rule_run,$(case))))

check-bench-rules:
	$(BENCH_RULES) --work $(CHECKS)/bench_rules

# Each case is the RTL with one mutant patched in, and must fail a run that the
# unpatched RTL passes. The mutant cases left out of the list survive every run
# of the testbench (see Verification, Project scripts).
check-bench-rules-case:
	mkdir -p $(CHECKS)
	$(BENCH_RULES) --work $(CHECKS)/bench_rules_clean --runs $(BENCH_RULE_RUNS) > $(CHECKS)/bench_rules_clean.txt
	for entry in $(foreach case,$(BENCH_RULE_CASES),$(case):$(call bench_rule_run,$(case))); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  rm -rf $(CHECKS)/$$name && mkdir -p $(CHECKS)/$$name && cp -r rtl $(CHECKS)/$$name/ || exit 1; \
	  patch -s -p1 -d $(CHECKS)/$$name < tests/cases/$$name/$$(ls tests/cases/$$name) || exit 1; \
	  ! $(BENCH_RULES) --work $(CHECKS)/$$name/work --rtl $(CHECKS)/$$name/rtl --runs $$run \
	    > $(CHECKS)/$$name.txt || exit 1; \
	done
	grep -q "^  BENCH FAIL .*: gate rule: lane [0-3] (component 0) bilateral gate open for picture [0-9]* CTU" \
	  $(CHECKS)/mutant_bif_strength.txt
	grep -Eq "^  BENCH FAIL .*: line-buffer rule: luma SRAM [0-4] (read of word [0-9]+, where no CTU has an access due|with select x)" \
	  $(CHECKS)/mutant_reader_running.txt
	grep -Eq "^  BENCH FAIL .*: gate rule: lane 0 \(component 0\) bilateral gate (open|unknown) after" \
	  $(CHECKS)/mutant_context_gate.txt
	grep -Eq "^  BENCH FAIL .*: unknown out_data x{15}$$" $(CHECKS)/mutant_entry_write_held.txt
	grep -Eq "^  BENCH FAIL .*: picture [0-9]+ CTU \([0-9]+, [0-9]+\) h [0-9]+ group \(0, 0\): expected [0-9a-f]{15}, got [0-9a-f]{15}$$" \
	  $(CHECKS)/mutant_head_gate_shown.txt
	grep -q "^  BENCH FAIL .*: out_valid or out_data changed before the beat [0-9a-f]* was taken" \
	  $(CHECKS)/mutant_head_hold_unready.txt
	grep -Eq "^  BENCH FAIL .*: picture 0 CTU \(0, 0\) h [0-9]+ group \(0, 0\): expected [0-9a-f]{15}, got x{15}$$" \
	  $(CHECKS)/mutant_beat_data_swapped.txt
	grep -Eq "^  BENCH FAIL .*: traffic stopped: [0-9]+ beats and [0-9]+ words not taken" \
	  $(CHECKS)/mutant_param_load_valid.txt
	grep -q "^  BENCH FAIL .*: beat of group ([0-9]*, [0-9]*) refused outside the last group row" \
	  $(CHECKS)/mutant_row_unqualified.txt
	grep -q "^  BENCH FAIL .*: beat of group ([0-9]*, [0-9]*) taken with [0-9]* windows not yet transferred" \
	  $(CHECKS)/mutant_reserved_unqualified.txt
	grep -Eq "^  BENCH FAIL .*: line-buffer rule: picture [0-9]+ CTU \([0-9]+, [0-9]+\) took beat \(1, 62\) with [0-9]+ of its reads not made" \
	  $(CHECKS)/mutant_ctu_end_ignored.txt
	grep -Eq "^  BENCH FAIL .*: picture [0-9]+ CTU \([0-9]+, [0-9]+\) h [0-9]+ group \(0, [01]\): expected [0-9a-f]{15}, got" \
	  $(CHECKS)/mutant_ctx_load_column.txt
	grep -Eq "^  BENCH FAIL .*: gate rule: lane [0-9] \(component [0-9]\) bilateral gate open for picture [0-9]+ CTU" \
	  $(CHECKS)/mutant_ctx_load_next.txt
	grep -Eq "^  BENCH FAIL .*: (output beat [0-9a-f]{15} taken with none expected|line-buffer rule: luma SRAM [0-4] read of word [0-9]+, where no CTU has an access due)" \
	  $(CHECKS)/mutant_param_kept_untaken.txt
	grep -q "^  BENCH FAIL .*: no word without a picture start after the reset" $(CHECKS)/mutant_param_ready_unheld.txt
	grep -q "^  BENCH FAIL .*: gate rule: window read gate open with in_ready low" $(CHECKS)/mutant_read_gate_open.txt
	grep -q "^  BENCH FAIL .*: gate rule: window read gate closed with in_ready high" $(CHECKS)/mutant_read_gate_late.txt

# cell mix and clock gating of the netlists
check-slvt: $(BUILD)/1_synth.v
	python3 scripts/check_slvt.py $(CHECK_NETLISTS)

check-slvt-case:
	mkdir -p $(CHECKS)
	! python3 scripts/check_slvt.py tests/cases/slvt_share_high/netlist.v > $(CHECKS)/slvt_case.txt
	grep -q "^FAIL slvt .*: 30.00% SLVT (at most 28%), 3 of 10 cells" $(CHECKS)/slvt_case.txt

check-gated: $(BUILD)/1_synth.v
	for netlist in $(CHECK_NETLISTS); do \
	  python3 scripts/check_gated.py $$netlist --liberty $(CHECK_LIBERTY) || exit 1; \
	done

check-gated-case:
	mkdir -p $(CHECKS)
	! python3 scripts/check_gated.py tests/cases/gated_share_low/netlist.v --liberty $(CHECK_LIBERTY) \
	  > $(CHECKS)/gated_case.txt
	grep -q "^FAIL gated .*: 40.00% of flip-flops behind clock gates (at least 90%), 2 of 5" $(CHECKS)/gated_case.txt
	grep -q "^  1 clocked from an always enabled clock gate" $(CHECKS)/gated_case.txt

# power of the idle and SAO-only runs against the full load, on the routed design
POWER_RUNS := workload idle sao_only
POWER_LIBRARIES := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_*VT_TT_nldm_211120.lib.gz)) \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz) \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib)

.PHONY: power-breakdown
POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/power-$(run)/report.json)

# the three runs are independent, so make -j 3 takes them side by side
check-power-runs: $(POWER_REPORTS)

$(SIGNOFF_OUT)/power-%/report.json: $(BUILD)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only power -D workload=test=$* --out $(SIGNOFF_OUT)/power-$*

check-power-ratio: $(POWER_REPORTS)
	python3 scripts/check_power_ratio.py --workload $(SIGNOFF_OUT)/power-workload/report.json \
	  --idle $(SIGNOFF_OUT)/power-idle/report.json --sao-only $(SIGNOFF_OUT)/power-sao_only/report.json

# the power goals of release 1.3 at 1.5 GHz: release 1.2's 29.69 mW at full load
# plus 5%, and the idle and SAO-only shares of 1.1 or less
POWER_GOALS := --workload-max-mw 31.2 --idle-max-pct 10.0 --sao-only-max-pct 46.2

.PHONY: check-power-goals check-power-goals-fast
check-power-goals: $(POWER_REPORTS)
	python3 scripts/check_power_ratio.py --workload $(SIGNOFF_OUT)/power-workload/report.json \
	  --idle $(SIGNOFF_OUT)/power-idle/report.json --sao-only $(SIGNOFF_OUT)/power-sao_only/report.json $(POWER_GOALS)

# the same runs timed at 1.7 GHz, whose shares are reported against wider bounds
POWER_FAST_REPORTS := $(foreach run,$(POWER_RUNS),$(SIGNOFF_OUT)/power-fast-$(run)/report.json)

$(SIGNOFF_OUT)/power-fast-%/report.json: $(BUILD)/6_final.def
	signoff run $(SIGNOFF_FAST_CONFIG) --only power -D 'workload=test=$* +period_ns=0.58824' --out $(SIGNOFF_OUT)/power-fast-$*

check-power-runs-fast: $(POWER_FAST_REPORTS)

check-power-goals-fast: $(POWER_FAST_REPORTS)
	python3 scripts/check_power_ratio.py --workload $(SIGNOFF_OUT)/power-fast-workload/report.json \
	  --idle $(SIGNOFF_OUT)/power-fast-idle/report.json --sao-only $(SIGNOFF_OUT)/power-fast-sao_only/report.json \
	  --idle-max-pct 15.0 --sao-only-max-pct 50.0

# standard-cell power of the three runs by unit and by kind
power-breakdown: $(POWER_REPORTS)
	mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/power_breakdown
	python3 scripts/power_breakdown.py --netlist $(BUILD)/6_final.v --libraries $(POWER_LIBRARIES) \
	  --work $(CHECKS)/power_breakdown $(foreach run,$(POWER_RUNS),$(run)=$(SIGNOFF_OUT)/power-$(run)) \
	  > $(CHECKS)/power_breakdown.txt || (cat $(CHECKS)/power_breakdown.txt; false)
	cat $(CHECKS)/power_breakdown.txt

check-power-ratio-case:
	mkdir -p $(CHECKS)
	python3 scripts/check_power_ratio.py --workload tests/cases/power_ratio_met/workload.json \
	  --idle tests/cases/power_ratio_met/idle.json --sao-only tests/cases/power_ratio_met/sao_only.json \
	  > $(CHECKS)/power_ratio_met.txt
	grep -q "^PASS power_ratio idle: 12.34%" $(CHECKS)/power_ratio_met.txt
	grep -q "^PASS power_ratio sao_only: 45.75%" $(CHECKS)/power_ratio_met.txt
	! python3 scripts/check_power_ratio.py --workload tests/cases/power_ratio_missed/workload.json \
	  --idle tests/cases/power_ratio_missed/idle.json --sao-only tests/cases/power_ratio_missed/sao_only.json \
	  > $(CHECKS)/power_ratio_missed.txt
	grep -q "^FAIL power_ratio idle: 15.77%" $(CHECKS)/power_ratio_missed.txt
	! python3 scripts/check_power_ratio.py --workload tests/cases/power_ratio_met/workload.json \
	  --idle tests/cases/power_ratio_met/workload.json --sao-only tests/cases/power_ratio_met/sao_only.json \
	  > $(CHECKS)/power_ratio_swapped.txt
	grep -q "not on test=idle" $(CHECKS)/power_ratio_swapped.txt
	! python3 scripts/check_power_ratio.py --workload tests/cases/power_ratio_met/workload.json \
	  --idle tests/cases/power_ratio_met/idle.json --sao-only tests/cases/power_ratio_met/sao_only.json \
	  $(POWER_GOALS) > $(CHECKS)/power_goals_missed.txt
	grep -q "^FAIL power_ratio workload: .* mW of standard-cell power (at most 31.2 mW)" $(CHECKS)/power_goals_missed.txt

check-cases: check-port-gates-case check-reset-x-case check-slvt-case check-gated-case check-power-ratio-case check-views-case check-lef-pins-case \
  check-bench-rules-case

# hand-off views, opened as the chip's integration opens them
VIEW_CHECK := python3 scripts/check_views.py --sram-lib $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_256x32.lib
VIEW_CASES := tests/cases

.PHONY: check-views check-views-case

# The resets have no hold check and no input delay in the constraints, so their models carry
# setup arcs only and check_setup lists them, and the kit ships no layout for the SRAMs.
check-views: views
	mkdir -p $(CHECKS)
	$(VIEW_CHECK) --pin-order constraints/pin_order.txt --views $(BUILD)/views --def $(BUILD)/6_final.def --unread-from signoff/ilf_common.toml \
	  --no-hold rst_n ring_rst_n --asynchronous rst_n ring_rst_n --allow-empty 'fakeram*' --compare \
	  --jobs $(THREADS) --work $(CHECKS)/views

check-views-case:
	mkdir -p $(CHECKS)
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_lef_bad/pin_order.txt --lef $(VIEW_CASES)/views_lef_bad/ilf.lef \
	  --pins $(VIEW_CASES)/views_lef_bad/ilf_pins.txt > $(CHECKS)/views_lef_bad.txt
	grep -q "^FAIL views pin_order" $(CHECKS)/views_lef_bad.txt
	grep -q "^  west edge, place 2: clk where the pin order has in_ready" $(CHECKS)/views_lef_bad.txt
	grep -q "^  scan_en: M5 .* is not on the south edge" $(CHECKS)/views_lef_bad.txt
	grep -q "^  VDD: pin shapes on M9, not on M8 and M9" $(CHECKS)/views_lef_bad.txt
	grep -q "^  M7: no obstruction" $(CHECKS)/views_lef_bad.txt
	grep -q "^  M4: obstruction over pin in_valid" $(CHECKS)/views_lef_bad.txt
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_lib_bad/pin_order.txt \
	  --liberty func_ss=$(VIEW_CASES)/views_lib_bad/ilf_ss.lib func_ff=$(VIEW_CASES)/views_lib_bad/ilf_ff.lib > $(CHECKS)/views_lib_bad.txt
	grep -q "^  ring_clk: not a clock pin" $(CHECKS)/views_lib_bad.txt
	grep -q "^  in_valid: no hold arc" $(CHECKS)/views_lib_bad.txt
	grep -q "^FAIL views liberty_corners_func: 1 FF outputs within 10% of SS" $(CHECKS)/views_lib_bad.txt
	for constraints in signoff_helper slow_library; do \
	  ! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_sdc_bad/pin_order.txt --netlist $(VIEW_CASES)/views_sdc_bad/ilf.v \
	    --sdc func=$(VIEW_CASES)/views_sdc_bad/$$constraints.sdc --work $(CHECKS)/views_sdc_$$constraints \
	    > $(CHECKS)/views_sdc_$$constraints.txt || exit 1; \
	done
	grep -q "^  line 4: names /opt/signoff/sdc.tcl" $(CHECKS)/views_sdc_signoff_helper.txt
	grep -q "^  ff: unresolved, Error .*library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found" $(CHECKS)/views_sdc_slow_library.txt
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_sdc_bad/pin_order.txt --netlist $(VIEW_CASES)/views_sdc_bad/ilf.v \
	  --sdc func=$(VIEW_CASES)/views_sdc_bad/stale_reference.sdc shift=$(VIEW_CASES)/views_sdc_bad/unconstrained.sdc \
	  --work $(CHECKS)/views_sdc_modes > $(CHECKS)/views_sdc_modes.txt
	grep -q "^FAIL views sdc_func: does not stand alone" $(CHECKS)/views_sdc_modes.txt
	grep -q "^  ss: unresolved, .*stale_reference.sdc line 4, pin .*not found" $(CHECKS)/views_sdc_modes.txt
	grep -q "^FAIL views sdc_shift: does not stand alone" $(CHECKS)/views_sdc_modes.txt
	grep -q "^  ff: check_setup, unconstrained endpoint: in_ready" $(CHECKS)/views_sdc_modes.txt
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_arcs_bad/pin_order.txt --sdc func=$(VIEW_CASES)/views_arcs_bad/ilf_func.sdc \
	  --liberty func_ss=$(VIEW_CASES)/views_arcs_bad/ilf_shift_ss.lib func_ff=$(VIEW_CASES)/views_arcs_bad/ilf_shift_ff.lib \
	  > $(CHECKS)/views_lib_mode.txt
	grep -q "^  scan_in\[7\]: hold_rising, setup_rising arcs, but func holds it by case analysis" $(CHECKS)/views_lib_mode.txt
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_arcs_bad/pin_order.txt --netlist $(VIEW_CASES)/views_arcs_bad/ilf.v \
	  --spef $(VIEW_CASES)/views_arcs_bad/ilf.spef \
	  --sdc func=$(VIEW_CASES)/views_arcs_bad/ilf_func.sdc shift=$(VIEW_CASES)/views_arcs_bad/ilf_shift.sdc \
	  --liberty func_ss=$(VIEW_CASES)/views_arcs_bad/ilf_func_ss.lib func_ff=$(VIEW_CASES)/views_arcs_bad/ilf_func_ff.lib \
	  shift_ss=$(VIEW_CASES)/views_arcs_bad/ilf_func_ss.lib shift_ff=$(VIEW_CASES)/views_arcs_bad/ilf_func_ff.lib \
	  --compare --jobs $(THREADS) --work $(CHECKS)/views_arcs_bad > $(CHECKS)/views_arcs_bad.txt
	grep -q "^PASS views arcs_func: 32 figures" $(CHECKS)/views_arcs_bad.txt
	grep -q "^FAIL views arcs_shift: shift models differ" $(CHECKS)/views_arcs_bad.txt
	grep -q "^  scan_in\[7\] setup shift ss: view None, block" $(CHECKS)/views_arcs_bad.txt
	grep -q "^  scan_in\[0\] hold shift ff: view None, block" $(CHECKS)/views_arcs_bad.txt
	! $(VIEW_CHECK) --pin-order $(VIEW_CASES)/views_gds_bad/pin_order.txt --gds $(VIEW_CASES)/views_gds_bad/ilf.gds \
	  --allow-empty 'fakeram*' > $(CHECKS)/views_gds_bad.txt
	grep -q "^  DFFHQNx1_ASAP7_75t_R: empty cell" $(CHECKS)/views_gds_bad.txt

# stream port registers against the mean arrival, a corner a session
.PHONY: port-timing
PORT_CORNERS := ss tt ff

port-timing: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	mkdir -p $(CHECKS)
	for corner in $(PORT_CORNERS); do \
	  PORT_CORNER=$$corner PORT_REPORT=$(CHECKS)/port_timing_$$corner.tsv ILF_BUILD=$(BUILD) \
	    $(call run_layout,scripts/port_timing.tcl,$(CHECKS)/port_timing_$$corner.log) || exit 1; \
	  grep "^ports " $(CHECKS)/port_timing_$$corner.log; \
	done

# the abstract's outline and pins against those of release 1.0.1, byte for byte
.PHONY: check-lef-pins check-lef-pins-case

check-lef-pins: $(BUILD)/views/ilf.lef
	python3 scripts/lef_pins.py check constraints/ilf_pins.txt $<

check-lef-pins-case:
	mkdir -p $(CHECKS)
	! python3 scripts/lef_pins.py check constraints/ilf_pins.txt tests/cases/lef_pin_moved/ilf.lef > $(CHECKS)/lef_pin_moved.txt
	grep -q "^  in_data\[0\]: differs from the reference, first shape now 0 315.888 0.084 315.912" $(CHECKS)/lef_pin_moved.txt
	grep -q "^  in_data\[1\]: missing" $(CHECKS)/lef_pin_moved.txt

# clock tree figures of a stage (TREE_STAGE), with the power of the sign-off
# workload and idle runs on the final layout
.PHONY: clock-tree power-estimate
TREE_STAGE ?= 6_final

clock-tree: $(BUILD)/$(TREE_STAGE).odb
	mkdir -p $(CHECKS)
	TREE_STAGE=$(TREE_STAGE) TREE_TABLE=$(CHECKS)/tree_$(TREE_STAGE).tsv ILF_BUILD=$(BUILD) \
	  $(call run_layout,scripts/clock_tree_report.tcl,$(CHECKS)/tree_$(TREE_STAGE).log)
	python3 scripts/clock_tree_report.py $(CHECKS)/tree_$(TREE_STAGE).tsv --latency $(CHECKS)/tree_$(TREE_STAGE).log \
	  $(if $(filter 6_final,$(TREE_STAGE)),--def $(BUILD)/6_final.def) \
	  $(if $(wildcard $(CHECKS)/power_breakdown/workload.tsv),--power $(CHECKS)/power_breakdown/workload.tsv) \
	  > $(CHECKS)/clock_tree_$(TREE_STAGE).txt || (cat $(CHECKS)/clock_tree_$(TREE_STAGE).txt; false)
	cat $(CHECKS)/clock_tree_$(TREE_STAGE).txt

# power of a stage before routing (ESTIMATE_STAGE), with the activity of the
# sign-off power runs of an earlier layout (ESTIMATE_RUNS), by unit and kind
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_RUNS ?= $(SIGNOFF_OUT)
ESTIMATE := $(CHECKS)/estimate_$(ESTIMATE_STAGE)

power-estimate: $(BUILD)/$(ESTIMATE_STAGE).odb
	mkdir -p $(ESTIMATE)
	for run in $(POWER_RUNS); do \
	  ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_RUN=$(ESTIMATE_RUNS)/power-$$run ESTIMATE_TABLE=$(ESTIMATE)/$$run.tsv \
	    ESTIMATE_LIBS="$(POWER_LIBRARIES)" ILF_BUILD=$(BUILD) \
	    $(call run_layout,scripts/power_estimate.tcl,$(ESTIMATE)/$$run.log) & \
	done; wait
	for run in $(POWER_RUNS); do grep -q "^ESTIMATE " $(ESTIMATE)/$$run.log || { tail -20 $(ESTIMATE)/$$run.log; exit 1; }; done
	python3 scripts/power_breakdown.py --netlist $(ESTIMATE)/workload.tsv.v --libraries $(POWER_LIBRARIES) --work $(ESTIMATE) \
	  --tables $(foreach run,$(POWER_RUNS),$(run)=$(ESTIMATE)/$(run).tsv) > $(ESTIMATE).txt || (cat $(ESTIMATE).txt; false)
	cat $(ESTIMATE).txt

# no stream input reaches a clock-gate enable, and the registers each one reaches
.PHONY: check-port-gates check-port-gates-case

check-port-gates: $(BUILD)/1_synth.v
	mkdir -p $(CHECKS)
	for netlist in $(CHECK_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  PORT_NETLIST=$$netlist PORT_REPORT=$(CHECKS)/port_gates_$$name.txt \
	    $(call run_layout,scripts/port_gates.tcl,$(CHECKS)/port_gates_$$name.log); \
	  status=$$?; tail -1 $(CHECKS)/port_gates_$$name.txt; [ $$status -eq 0 ] || exit 1; \
	done

check-port-gates-case:
	mkdir -p $(CHECKS)
	! PORT_NETLIST=tests/cases/port_gate_enable/netlist.v PORT_REPORT=$(CHECKS)/port_gates_case.txt \
	  $(call run_layout,scripts/port_gates.tcl,$(CHECKS)/port_gates_case.log)
	grep -q "^miss	in_valid	u_gate/ENA$$" $(CHECKS)/port_gates_case.txt
	grep -q "^miss	out_ready	u_gate/ENA$$" $(CHECKS)/port_gates_case.txt
	grep -q "^FAIL port_gates: 2 clock-gate enables reached from stream inputs" $(CHECKS)/port_gates_case.txt
