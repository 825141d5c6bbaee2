# lists and maps of the job file
comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

# synthesis again, into folder $(1) with the hints in $(2)
equiv_synthesize = gatesyn tools/equiv_synth.tcl $(1) $(2) $(THREADS) $(3)

# word-level reference $(1) from the libraries listed in $(2), without the ports $(3)
equiv_reference = gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(strip $(file < $(2)))) \
  $(addprefix --remove-port ,$(3)) --threads $(THREADS) --findings $(1).findings -o $(1) $(4)

# Job $(2) in the working folder $(1) compares in/$(2).v with in/ref.v.
# Registers are free because the reference holds word-level flops, and the
# inferred clock gates stand for enables. With two clocks the pulse rule is
# off, so glitches and clock crossings are left to other checks.
define equiv_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/$(2).v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(EQUIV_TOP)'" \
  "verilog_design2_top: '$(EQUIV_TOP)'" \
  "liberty_files: $(call yaml_list,$(file < $(3)))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call yaml_list,$(EQUIV_CLOCKS))" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "constants: $(call yaml_map,$(EQUIV_CONSTANTS))" \
  "hints: ['in/hints']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
  "budget_rss_gb: $(EQUIV_MEMORY_GB)" \
  "report_json: '$(2).json'" \
  "log_file: '$(2).log'" > $(1)/$(2).yaml
endef

# The checker refuses paths through a symbolic link, so it starts in the
# real folder. Exit 0 is the only pass, 1 a difference, 2 no answer.
equiv_prove = (cd "$$(realpath $(1))" && eqcheck --config $(2).yaml > $(2).out 2>&1)
equiv_verdict = grep -h "Verdict" $(1)/$(2).out

# a bad netlist has to end in a difference at port $(3), never in no answer
equiv_differs = $(call equiv_prove,$(1),$(2)); test $$? -eq 1 && grep -q "Found difference for PO: $(3) " $(1)/$(2).out
