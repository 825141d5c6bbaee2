# Sign-off at the 1.5 GHz grade, on the one layout that is closed at 1.7 GHz
include = ["signoff/ilf.limits.toml", "signoff/ilf_power.toml", "signoff/ilf_common.toml"]
design = "design.json"

[vars]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

# Release 1.3 closes one layout at 1.7 GHz and signs it off at both grades. Its
# own goals at 1.5 GHz: cell area at most release 1.2's 17,812 um2 plus 5%, and
# hold at FF at least +10.0 ps. Setup at 1.5 GHz has the 1.7 GHz goal's margin
# and more; signoff/ilf_fast.toml holds that goal.
[[goal]]
figure = "cell_area_um2"
max = 18700

[[goal]]
figure = "hold_slack_ns"
min = 0.0100
