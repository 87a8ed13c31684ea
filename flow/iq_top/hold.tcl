source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(TOP_HOLD_INPUT) $::env(TOP_HOLD_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set routed [expr {$::env(TOP_HOLD_PARASITICS) eq "global_routing"}]
log_cmd estimate_parasitics -$::env(TOP_HOLD_PARASITICS)

# HOLD CELLS
# The platform bars every thin cell, the hold buffers among them, so the
# flow builds hold delay from plain buffers. Here the hold buffers are allowed
# for this repair alone, since they give about twice the delay per area.
if {$::env(TOP_HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
}

# HOLD
# Each mode is repaired in a session of its own, with only its constraints
# loaded: the functional clocks first, then the shift phases with the lockup
# latches between slices and the top's own flops on phase 0.
report_worst_slack -min
report_tns -min
if {$routed} { log_cmd global_route -start_incremental }
log_cmd repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
log_cmd detailed_placement
if {$routed} { log_cmd global_route -end_incremental }
log_cmd estimate_parasitics -$::env(TOP_HOLD_PARASITICS)
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

# Hold cells by master
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts "hold cells by master: $masters"

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_OUTPUT)
