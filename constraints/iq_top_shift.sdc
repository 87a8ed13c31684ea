set here [file dirname [info script]]

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
# The raw fabric clock reaches one register in this mode, the release register
# of the fabric clock mux, which scan_mode holds clear. The clock is defined so
# that the register is clocked.
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]

# MODE
# Shift mode: every clock mux passes its shift phase. scan_mode is 1 throughout
# the mode, and its changes are timed in functional mode.
set_case_analysis 1 [get_ports scan_mode]
# The release register is held clear by scan_mode, which the timer does not
# carry through an asynchronous clear, so its gate is held closed here and the
# fabric clock stops at the mux.
set_case_analysis 0 [get_pins u_test.u_clock_mux_fabric.u_gate/B]

# SHIFT PHASES
# Four registers on clk_core make the phases, a quarter of the shift period
# apart, each high for two core cycles. Each phase is defined at the output of
# the clock muxes that pass it, since a clock on the register's own output stops
# the clock tree builder. The mux's last cell, u_mux, gives the clock.
proc mux_outputs {patterns} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -of_objects [get_cells $pattern.u_mux] -filter "direction == output"]
    }
    return $pins
}

# Phase 0 clocks slices 0 and 4 and the top's own core and fabric registers.
create_generated_clock -name shift_ph0 -source [get_ports clk_core] -master_clock clk_core -edges {1 5 9} \
    [mux_outputs {*g_slice_clock[0].u_clock_mux *g_slice_clock[4].u_clock_mux *u_clock_mux_core *u_clock_mux_fabric}]
# Phase 1, a core period after phase 0, clocks slices 1 and 5.
create_generated_clock -name shift_ph1 -source [get_ports clk_core] -master_clock clk_core -edges {3 7 11} \
    [mux_outputs {*g_slice_clock[1].u_clock_mux *g_slice_clock[5].u_clock_mux}]
# Phase 2, two core periods after phase 0, clocks slices 2 and 6.
create_generated_clock -name shift_ph2 -source [get_ports clk_core] -master_clock clk_core -edges {5 9 13} \
    [mux_outputs {*g_slice_clock[2].u_clock_mux *g_slice_clock[6].u_clock_mux}]
# Phase 3, three core periods after phase 0, clocks slices 3 and 7.
create_generated_clock -name shift_ph3 -source [get_ports clk_core] -master_clock clk_core -edges {7 11 15} \
    [mux_outputs {*g_slice_clock[3].u_clock_mux *g_slice_clock[7].u_clock_mux}]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $here derates.sdc]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every register of the top shifts on phase 0, so the functional ports keep
# their budgets against it. Chains leave through slice 7, on phase 3.
source /opt/signoff/sdc.tcl
set first [at_mean_arrival shift_ph0]
set last [at_mean_arrival shift_ph3]

proc ports_of {pattern direction} {
    get_ports -filter "direction == $direction" $pattern
}

set_input_delay {*}$first -max 550 [ports_of disp_* input]
set_input_delay {*}$first -min 0 [ports_of disp_* input]
set_output_delay {*}$first -max 550 [ports_of disp_* output]
set_output_delay {*}$first -min 0 [ports_of disp_* output]
set_output_delay {*}$first -max 500 [ports_of iss_* output]
set_output_delay {*}$first -min 0 [ports_of iss_* output]
set_input_delay {*}$first -max 625 [ports_of ld_* input]
set_input_delay {*}$first -min 0 [ports_of ld_* input]
set_input_delay {*}$first -max 900 [ports_of ahb_* input]
set_input_delay {*}$first -min 0 [ports_of ahb_* input]
set_output_delay {*}$first -max 900 [ports_of ahb_* output]
set_output_delay {*}$first -min 0 [ports_of ahb_* output]

# Scan data get half of the shift period.
set_input_delay {*}$first -max 2500 [ports_of scan_in* input]
set_input_delay {*}$first -min 0 [ports_of scan_in* input]
# scan_en is sampled at every rising edge of clk_core, by the scan enable and
# phase registers. It must be stable from 625 ps before the edge until the
# edge. scan_mode, held at 1 here, keeps the same budget.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 625 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$last -max 2500 [ports_of scan_out* output]
set_output_delay {*}$last -min 0 [ports_of scan_out* output]
# The phase mark toggles at phase 0 and is read at the next core edge, a core
# period later, so it gets three quarters of the shift period.
set_output_delay {*}$first -max 3750 [get_ports scan_phase]
set_output_delay {*}$first -min 0 [get_ports scan_phase]

# RESETS
# Both resets are asynchronous and enter through two-flop synchronizers, which
# shift on phase 0 in this mode. A core period bounds each reset tree, and hold
# is not checked because the synchronizer resolves it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# SCAN ENABLE
# Every scan-enable pin of the registers, clock gates and slices is driven by
# the scan enable register on clk_core, through a tree of about 2 ns at SS.
# The register changes only at a core edge at which no phase rises, and no
# phase rises at the next edge either: a period starts from rest only once the
# register has been 1 at two edges, and the register holds within a period
# and falls, at the end of a burst, at the edge after the last E3. Its paths
# to the phases' registers, gates and slices therefore get two core cycles for
# setup, and hold against the phase edge a core cycle before the launch. The
# shift-mode check asserts both at every slice's scan_en pin.
set scan_enable [get_cells {u_test.scan_enable$_DFF_P_}]
set_multicycle_path 2 -setup -start -from $scan_enable -to [get_clocks shift_ph*]
set_multicycle_path 2 -hold -start -from $scan_enable -to [get_clocks shift_ph*]

# FUNCTIONAL DATA
# Every scan-enable pin is 1 at every shift edge (above), so no scan flop of
# the top takes D in this mode, and their D checks are disabled here. Only
# functional mode captures D, and it times those paths.
set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDF*" *]
