set here [file dirname [info script]]

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $here derates.sdc]

# MODE
# Functional mode: scan flops take D and clock gates follow their enables.
# scan_en is 0 throughout the mode and changes only in shift mode, where it is
# timed. scan_mode stays free, so that its path to each clock mux is checked
# against the clock and the phase there (below).
set_case_analysis 0 [get_ports scan_en]
# Every scan-enable pin is driven by the scan enable register, which takes
# scan_mode and scan_en at each core edge. scan_en is 0 at the last two core
# edges before scan_mode falls and throughout this mode, so the register is 0
# at every functional edge, and its tree has settled by the first. Its output
# is QN. Its changes and its tree are timed in shift mode.
set_case_analysis 1 [get_pins {u_test.scan_enable$_DFF_P_/QN}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

proc ports_of {pattern direction} {
    get_ports -filter "direction == $direction" $pattern
}

# Rename side (north)
set_input_delay {*}$core -max 550 [ports_of disp_* input]
set_input_delay {*}$core -min 0 [ports_of disp_* input]
set_output_delay {*}$core -max 550 [ports_of disp_* output]
set_output_delay {*}$core -min 0 [ports_of disp_* output]

# Register-file read (south)
set_output_delay {*}$core -max 500 [ports_of iss_* output]
set_output_delay {*}$core -min 0 [ports_of iss_* output]

# Load pipe (east)
set_input_delay {*}$core -max 625 [ports_of ld_* input]
set_input_delay {*}$core -min 0 [ports_of ld_* input]

# AHB-Lite (west), fabric clock
set_input_delay {*}$fabric -max 900 [ports_of ahb_* input]
set_input_delay {*}$fabric -min 0 [ports_of ahb_* input]
set_output_delay {*}$fabric -max 900 [ports_of ahb_* output]
set_output_delay {*}$fabric -min 0 [ports_of ahb_* output]

# Test (west). The scan ports carry no functional data in this mode and get
# half of the core period.
set_input_delay {*}$core -max 625 [ports_of {scan_in* scan_en} input]
set_input_delay {*}$core -min 0 [ports_of {scan_in* scan_en} input]
set_output_delay {*}$core -max 625 [ports_of scan_* output]
set_output_delay {*}$core -min 0 [ports_of scan_* output]
# scan_mode changes only while clk_core is low, between 100 and 400 ps after
# its falling edge at the pin, and reaches every clock mux's gate before the
# next rising edge. The muxes sit at the root of the trees, so the budget
# counts from the clock pin, not from the registers' mean arrival. The window
# is given from the rising edge before that falling edge, 625 ps earlier:
# 725 to 1,025 ps. The timer checks the select at each mux's AND gate as a
# clock gating check, setup against the next rising edge and hold against the
# falling edge.
set_input_delay -clock clk_core -max 1025 [get_ports scan_mode]
set_input_delay -clock clk_core -min 725 [get_ports scan_mode]
# The AND-OR cell of each mux adds the shift phase (A1) and the select (A2)
# to the gated functional clock (B). The timer takes A1 and A2 for gates on
# B, but in this mode the phase rests at 0, so neither passes or stops the
# functional clock there, and the gate that counts for it is the AND.
set_disable_inferred_clock_gating [get_pins {u_test.*.u_mux/A1 u_test.*.u_mux/A2}]
# What the select must not do is change while the phase is high, which would
# cut or add a shift edge. These data checks hold it steady from before each
# rise of the phase until after its fall. A data check compares the two at
# one core edge, but the phase can rise only at a core edge after the
# select's window, so the setup check moves to the next edge. That is still
# two edges earlier than a burst can start after scan_mode rises, which the
# shift-mode check asserts.
foreach phase [get_pins u_test.*.u_mux/A1] {
    set select [get_pins -of_objects [get_cells -of_objects $phase] -filter "lib_pin_name == A2"]
    set_data_check -rise_from $phase -to $select -setup 0
    set_data_check -fall_from $phase -to $select -hold 0
    set_multicycle_path 1 -setup -to $select
}

# RESETS
# Both resets are asynchronous and enter through two-flop synchronizers. The
# bound of one period of the synchronizer's clock keeps the delay of each reset
# tree known, and its hold is not checked because the synchronizer resolves it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# CLOCK CROSSINGS
# The core and fabric clocks are asynchronous. Every path between them is the
# AHB request and acknowledge handshake, the address and data that it holds
# steady, or a reset status into its synchronizer. One core period bounds the
# held words against their request, and hold has no meaning across the crossing.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
