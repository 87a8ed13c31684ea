source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/port_reference.tcl
load_design $::env(TOP_REPORT_ODB) $::env(TOP_REPORT_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
read_sdc $::env(RESULTS_DIR)/$::env(TOP_REPORT_SDC)
set_propagated_clock [all_clocks]

# CELLS
set block [ord::get_db_block]
puts "top cells [llength [$block getInsts]]"
report_design_area

# TIMING BY CORNER
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_clock_skew
