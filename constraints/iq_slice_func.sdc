set clock_period 1250
source [file join [file dirname [info script]] iq_slice_clock.sdc]

# MODE
# Held for sign-off only. The layout flow sets SCAN_EN_FREE so that shift paths
# are also timed at the functional clock and get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only between shift and capture, on the 5 ns shift
    # clock, so its setup is given four core cycles. Hold stays at the
    # launching edge.
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    set_multicycle_path 3 -hold -from [get_ports scan_en]
}

source [file join [file dirname [info script]] iq_slice_ports.sdc]
