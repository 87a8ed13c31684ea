# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# The top's hop (its register, the spine wire, the slice pin) takes 850 ps of the
# cycle and leaves the slice 400 ps on each side. Delays count from the mean clock
# arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The static strap cfg_load_port is timed like the other inputs and needs no
# exception. The top ties it to a constant, so its budget is only a bound.
set_input_delay {*}$outside -max 850 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 850 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
