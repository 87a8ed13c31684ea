# SCAN ENABLE TREE
# scan_en and scan_mode are held by case analysis in both modes, so the
# placement's repair leaves their nets unbuffered. This pass gives them trees.
# The later repairs pass these nets by, so it keeps a fifth of the slew limit
# in hand for the clock tree, the hold buffers and the routes to come.
log_cmd estimate_parasitics -placement
log_cmd repair_design -case_ports -slew_margin 20
