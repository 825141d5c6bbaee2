set core_period 666.67
set scan_mode func
source constraints/ilf.sdc
