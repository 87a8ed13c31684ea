# MODEL CONSTRAINTS
# Functional mode, as for the slice's model: no port drivers, since
# write_timing_model would count the driving cell into every arc, and no
# derates, which the chip applies itself.
set ::clock_tree_built 1
set skipped {set_driving_cell set_timing_derate}
foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc $::env(TOP_VIEW_SDC_FILE)
foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# The arcs count from the clock ports, so source latency is left out.
set_clock_latency -source 0 [all_clocks]

# RESETS
# Both resets enter two-flop synchronizers under a maximum delay that ignores
# clock latency. A model arc would count the clock's insertion delay against
# them and come out several hundred ps optimistic, so the model leaves the
# reset pins without arcs and the SDC keeps their bound.
set_false_path -from [get_ports {rst_core_n rst_fabric_n}]
