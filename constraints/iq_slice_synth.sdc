source [file join [file dirname [info script]] iq_slice_func.sdc]

# SYNTHESIS ONLY
# The dsp_ and ver_ inputs reach the entries through about 650 ps of allocation
# and verdict logic, against the slice's 400 ps share of the cycle. Synthesis
# would slow the whole clock for them, so here they get a bound that this logic
# can meet. Layout and sign-off time them by the functional constraints.
set_max_delay 1600 -from [get_ports {dsp_* ver_* cfg_load_port}]

