# MODEL CONSTRAINTS OF THE SLICE
# The basis on which flow/iq_slice/views.tcl writes the slice's timing model,
# for a session that holds the model to the routed slice: functional mode
# without port drivers and derates, scan_en free so that the scan arcs are
# timed, propagated clocks and no source latency. The SDC is named by
# TOP_VIEW_SDC_FILE, as in the top's comparison.
set ::clock_tree_built 1
set skipped {set_driving_cell set_timing_derate}
foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
}
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(TOP_VIEW_SDC_FILE)
foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
