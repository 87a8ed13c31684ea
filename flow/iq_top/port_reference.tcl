# PORT BUDGET REFERENCE IN THE LAYOUT TOOL
# The constraints count the port budgets from the register whose clock
# arrival lies nearest the mean, as the sign-off's SDC helper picks it, with
# each arrival taken midway between its earliest and latest path. In the
# layout tool the latest rising arrival of clk_core at a top register reads
# about 1.1 ns after the earliest (global routes of t28 and t31, at SS and FF,
# and with either corner loaded alone), so the pick there follows those
# latest paths and not the tree. On t31 it was a relay register 80 ps after
# the issue registers at FF, where the sign-off's own pick is about 35 ps
# after them, and the hold repair put 420 buffers on issue outputs that the
# sign-off does not ask for. In the layout's sessions that read the
# constraints behind the tree, each register's arrival is therefore its
# earliest one. The helper is replaced each time the constraints source it.

proc ::port_reference_arrivals {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return {} }
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { set_propagated_clock $other }
    }
    set clock [lindex [get_clocks $clock] 0]
    set name [get_name $clock]
    set pattern "\\($name \\^\\) r (-?\[0-9.\]+):"
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        foreach scene $scenes {
            with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
            if {[regexp $pattern $report -> earliest]} {
                dict set arrivals $scene $pin [expr {$earliest - $edge}]
            }
        }
    }
    return $arrivals
}

proc ::port_reference_replace {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    if {[info commands ::clock_arrival::sinks] eq ""} return
    proc ::clock_arrival::sinks {clock} { ::port_reference_arrivals $clock }
}

if {[lsearch -exact [trace info execution source] {leave ::port_reference_replace}] < 0} {
    trace add execution source leave ::port_reference_replace
}
