# Read only by the top's shift-mode hold repair on global routes (top.mk),
# after the shift constraints; sign-off and every other step never read it.
#
# In shift mode every register runs on a shift phase of 5 ns, and the core and
# fabric registers share phase 0, so the functional paths between them, and
# between core registers, are timed against 5 ns there. A hold repair in that
# mode alone then spends the functional mode's setup slack: on global routes
# of the top it put hold buffers on the event counters' paths from the AHB
# request registers, which the functional constraints bound to one core
# period, and broke functional setup by 128 ps. This bound holds every path
# from a register to a register to the functional core period less its setup
# uncertainty (1250 - 40 ps), so that the repair keeps within what the
# functional mode allows. It tightens and never relaxes: the shift phases'
# own scan paths are far shorter. The scan enable register is left out: its
# tree has two core cycles in both modes' terms (the shift constraints).
set launch {}
foreach pin [all_registers -clock_pins] {
    if {![string match {u_test.scan_enable$*} [get_full_name $pin]]} {
        lappend launch $pin
    }
}
set_max_delay 1210 -from $launch -to [all_registers -data_pins]
