set core_period 10000
set scan_mode shift
source constraints/ilf.sdc
