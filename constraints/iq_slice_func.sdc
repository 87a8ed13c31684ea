set clock_period 1250
source [file join [file dirname [info script]] iq_slice_clock.sdc]

# MODE
# Held for sign-off only. The layout flow sets SCAN_EN_FREE so that shift paths
# are also timed at the functional clock and get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] iq_slice_ports.sdc]
