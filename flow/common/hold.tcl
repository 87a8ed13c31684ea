source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
if {[info exists ::env(HOLD_STAGE_PRELOAD)] && $::env(HOLD_STAGE_PRELOAD) ne ""} {
  source $::env(HOLD_STAGE_PRELOAD)
}
load_design $::env(HOLD_STAGE_INPUT) $::env(HOLD_STAGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set routed [expr {$::env(HOLD_STAGE_PARASITICS) eq "global_routing"}]
log_cmd estimate_parasitics -$::env(HOLD_STAGE_PARASITICS)

# Constraints whose port budgets count from clock arrivals are read again
# once the wires are estimated, where HOLD_STAGE_REREAD asks for it, since the
# wires move the arrivals.
if {[info exists ::env(HOLD_STAGE_REREAD)] && $::env(HOLD_STAGE_REREAD)} {
  read_sdc $::env(RESULTS_DIR)/$::env(HOLD_STAGE_SDC)
  set_propagated_clock [all_clocks]
}

# HOLD CELLS
# The platform bars every thin cell, the hold buffers among them, so the
# flow builds hold delay from plain buffers. Here the hold buffers are allowed
# for this repair alone, since they give about twice the delay per area.
#
# With HOLD_STAGE_ALONE = 1 the hold buffers named are the only buffers and
# inverters that the repair may insert. Left free, the top's repair built 63%
# of its hold cells from BUFx2 and BUFx4, which give 11 and 16 ps at FF, one
# into the next, for 71% and 100% of the area of HB4xp67, which gives 37 ps.
if {[info exists ::env(HOLD_STAGE_ALONE)] && $::env(HOLD_STAGE_ALONE)} {
  set_dont_use [get_lib_cells {*/BUF* */INV*}]
}
if {$::env(HOLD_STAGE_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_STAGE_CELLS)]
}

# HOLD
# One mode a session, with only its constraints loaded. The top runs the
# functional clocks first, then the shift phases with the lockup latches
# between slices and its own flops on phase 0. The slice runs once, with
# scan_en free, so its shift paths are timed in the same session.
report_worst_slack -min
report_tns -min
if {$routed} { log_cmd global_route -start_incremental }
log_cmd repair_timing -hold -hold_margin $::env(HOLD_STAGE_MARGIN) -verbose
log_cmd detailed_placement
if {$routed} { log_cmd global_route -end_incremental }
log_cmd estimate_parasitics -$::env(HOLD_STAGE_PARASITICS)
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

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE_OUTPUT)
