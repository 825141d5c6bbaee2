# functional mode of the fast grade: the core clock at 1.7 GHz (588.24 ps); the port
# budgets in constraints/ilf.sdc stay in picoseconds
set core_period 588.24
set crossing_bound 588.24
set scan_mode func
source constraints/ilf.sdc
