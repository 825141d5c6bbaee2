# scan_en and scan_in stay free here, so the flow times the shift paths
# against the core clock and repairs their hold as well
set core_period 666.67
set scan_mode free
source constraints/ilf.sdc
