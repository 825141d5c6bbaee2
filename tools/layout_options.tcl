# Options that only the router takes, added to OpenROAD's commands in flow/.
# flow/common.tcl sources this file when the make include names it.

# The tree builder spends skew on timing unless a bound is given, and builds
# a latency set on a register clock pin as skew, not as an ideal clock.
set tree_options [list -max_skew $clock_max_skew -latency_as_skew]

# setup repair works harder and places again on new logic
set_effort high
