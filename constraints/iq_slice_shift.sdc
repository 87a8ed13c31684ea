set clock_period 5000
source [file join [file dirname [info script]] iq_slice_clock.sdc]

# MODE
# Shift only: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iq_slice_ports.sdc]
