source [file join [file dirname [info script]] port_reference.tcl]

# VIEWS
# The shift phases are clocks of their own, so each mode is repaired in a
# session of its own, functional first.
proc view_constraints {view} {
    return [file dirname $::env(TOP_SDC)]/iq_top_$view.sdc
}
