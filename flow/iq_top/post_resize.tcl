# SCAN ENABLE TREE
# The functional constraints hold the scan enable register's output by case
# analysis, so the placement's repair leaves its net, which reaches some
# 6,000 scan flops, the clock gates and the slices, unbuffered. The output is
# freed for this pass, which gives the net a tree, and held again after it.
# The later repairs pass these nets by, so the pass keeps a fifth of the slew
# limit in hand for the clock tree, the hold buffers and the routes to come.
set scan_enable_output [get_pins {u_test.scan_enable$_DFF_P_/QN}]
unset_case_analysis $scan_enable_output
log_cmd estimate_parasitics -placement
log_cmd repair_design -slew_margin 20
set_case_analysis 1 $scan_enable_output
