# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The top's wire from a slice pin to its first buffer loads the output driver,
# and the slice's timing model must leave the top room within the kit's slew
# limit, so outputs carry a wire's load and a tighter transition limit.
set_load 10.0 [all_outputs]
set_max_transition 120 [all_outputs]

# PORT BUDGETS
# The top's hop (its register, the spine wire, the slice pin) takes 850 ps of the
# cycle and leaves the slice 400 ps on each side. Delays count from the mean clock
# arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 850 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 850 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# VERDICTS AND FILLS
# ver_ and fill_ act in the cycle they arrive, so the top drives them straight
# from its spine register. Their hop is held to 600 ps, which leaves the slice
# 650 ps to apply them to the entries, the wakes and the broadcast registers.
set_input_delay {*}$outside -max 600 [get_ports {ver_* fill_*}]

# SPLIT BY MEASURED SLACK
# The slice's outputs leave its registers for registers in the spine, and on
# the global routes of runs c13 and t17 the top's side of those hops kept 40 to
# 400 ps more slack than the slice's. Half the difference, in steps of 10 ps,
# goes to the slice (doc/spec.rst, Slice ports).
set_output_delay {*}$outside -max 670 [get_ports bc_out_*]
set_output_delay {*}$outside -max 820 [get_ports done_out_*]
set_output_delay {*}$outside -max 830 [get_ports {iss_* occ_*}]
