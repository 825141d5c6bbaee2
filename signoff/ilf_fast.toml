# Sign-off at the 1.7 GHz grade (588.24 ps), on the same layout as signoff/ilf.toml:
# the fast grade's limits differ only in the functional core period and the SRAM
# power for the drop; the port budgets stay in picoseconds
include = ["signoff/ilf_fast.limits.toml", "signoff/ilf_power.toml", "signoff/ilf_common.toml"]
design = "design.json"

# the power runs clock the testbench at the grade's period
[vars]
workload = "test=workload +period_ns=0.58824"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

# Release 1.3's own goals at 1.7 GHz: setup at SS at least +10 ps, hold at FF at
# least +10.0 ps, and cell area at most release 1.2's 17,812 um2 plus 5%
[[goal]]
figure = "setup_slack_ns"
min = 0.0100

[[goal]]
figure = "hold_slack_ns"
min = 0.0100

[[goal]]
figure = "cell_area_um2"
max = 18700
