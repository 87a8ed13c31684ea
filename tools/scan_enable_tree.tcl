# SCAN ENABLE TREE
# The functional constraints, which the flow reads, hold scan_en by case
# analysis, so the placement's repair leaves its net unbuffered. This pass
# gives it a tree.
# The later repairs pass these nets by, so it keeps a fifth of the slew limit
# in hand for the clock tree, the hold buffers and the routes to come.
log_cmd estimate_parasitics -placement
log_cmd repair_design -case_ports -slew_margin 20
