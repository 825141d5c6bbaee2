# scan_en and scan_in stay free here, so the flow times the shift paths
# against the core clock and repairs their hold as well
set core_period 588.24
set crossing_bound 588.24
set scan_mode free
source constraints/ilf.sdc
