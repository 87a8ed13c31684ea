# PORT BUDGETS ON THE TREE
# The port delays now count from the mean arrival at the registers, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, shift paths included, since scan_en is free.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
