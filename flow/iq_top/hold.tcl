source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(TOP_SHIFT_INPUT) $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set routed [expr {$::env(TOP_SHIFT_PARASITICS) eq "global_routing"}]
log_cmd estimate_parasitics -$::env(TOP_SHIFT_PARASITICS)

# SHIFT HOLD
# The flow's repairs see only the functional clocks. Here the shift phases are
# timed, with the lockup latches between slices and the top's own flops on
# phase 0, and hold is repaired against them. The functional constraints are
# not loaded, so both modes are reported again after this step.
report_worst_slack -min
report_tns -min
if {$routed} { log_cmd global_route -start_incremental }
log_cmd repair_timing -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN) -verbose
log_cmd detailed_placement
if {$routed} { log_cmd global_route -end_incremental }
log_cmd estimate_parasitics -$::env(TOP_SHIFT_PARASITICS)
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_SHIFT_OUTPUT)
