# functional mode of the 1.5 GHz grade (666.67 ps)
set core_period 666.67
set crossing_bound 666.67
set scan_mode func
source constraints/ilf.sdc
