CHECKS := $(BUILD)/checks
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*VT_SS_*.lib*) \
  $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_256x32.lib
CHECK_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x32.v
CHECK_NETLISTS = $(BUILD)/1_synth.v $(wildcard $(BUILD)/6_final.v)
RESET_X_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: check-reset-x check-slvt check-gated check-power-ratio check-power-runs \
  check-reset-x-case check-slvt-case check-gated-case check-power-ratio-case check-cases

# no control output unknown after reset
check-reset-x: $(RESET_X_NETLIST)
	python3 scripts/check_reset_x.py --simulator "$(call simulate_rtl,reset_x_tb)" \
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

check-power-runs: $(BUILD)/6_final.def
	for run in $(POWER_RUNS); do \
	  signoff run signoff/ilf.toml --only power -D workload=test=$$run --out $(SIGNOFF_OUT)/power-$$run || exit 1; \
	done

check-power-ratio: check-power-runs
	python3 scripts/check_power_ratio.py --workload $(SIGNOFF_OUT)/power-workload/report.json \
	  --idle $(SIGNOFF_OUT)/power-idle/report.json --sao-only $(SIGNOFF_OUT)/power-sao_only/report.json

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

check-cases: check-reset-x-case check-slvt-case check-gated-case check-power-ratio-case
