# INPUT CHECKS OF THE TOP'S TIMING MODEL, BY DATA PORT SLEW
# The model's writer gives each input check a table over the clock port's
# slew and the data port's slew, but takes the data port's slew as if it
# reached the capturing register. On an input whose pin lies far from its
# first cell, the wire adds its own slew to the port's, and the first cell's
# delay grows faster with the port's slew than the table does: the model came
# out up to 3 ps optimistic at 30 ps on 63 inputs of the 1.1 layout.
#
# This session times the routed top at every index point of those tables and
# writes the worst setup and hold margin of every input against its clock,
# counted from the clock port as the model counts its checks.
# scripts/model_tables.py lists the points from the writer's model and then
# puts the margins found here in place of the writer's tables.
#
# Inputs (environment): TOP_VIEW_DB, TOP_VIEW_LIBERTY, TOP_VIEW_SPEF,
# TOP_VIEW_SDC_FILE and TOP_VIEW_CORNER as for views.tcl; TOP_VIEW_MODEL_POINTS,
# the points to time (lines "index ...", "point K", "clock PORT SLEW",
# "data PORT SLEW", slews in ps, and "done"); TOP_VIEW_MARGINS, the file to
# write.

set margins $::env(TOP_VIEW_MARGINS)
set channel [open $margins.part w]

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
    return $path
}

proc record {args} { puts $::channel [join $args] }

# DESIGN, read as views.tcl reads it for the model, one corner a session; with
# VIEW_BASIS, on another level's model basis (flow/iq_slice/model_constraints.tcl)
read_db [readable $::env(TOP_VIEW_DB)]
foreach library $::env(TOP_VIEW_LIBERTY) { read_liberty [readable $library] }
read_spef [readable $::env(TOP_VIEW_SPEF)]
readable $::env(TOP_VIEW_SDC_FILE)
if {[info exists ::env(VIEW_BASIS)] && $::env(VIEW_BASIS) ne ""} {
    source [readable $::env(VIEW_BASIS)]
} else {
    source [file join [file dirname [info script]] model_constraints.tcl]
}

record corner $::env(TOP_VIEW_CORNER)

# POINTS
set points {}
set index_lines {}
set point_file [open [readable $::env(TOP_VIEW_MODEL_POINTS)]]
set complete 0
while {[gets $point_file line] >= 0} {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        point { lappend points [lindex $fields 1]; set slews([lindex $fields 1]) {} }
        clock - data {
            if {[llength $points] == 0 || [llength $fields] != 3} { error "unread point line: $line" }
            lappend slews([lindex $points end]) [lrange $fields 0 2]
        }
        index { lappend index_lines [string trim $line] }
        done { set complete 1 }
        default { error "unread point line: $line" }
    }
}
close $point_file
if {!$complete || [llength $points] == 0} { error "the point file has no points or no end line" }
# The indices go into the margins, which are then tied to these points.
foreach line $index_lines { record $line }

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}

# MARGINS
# One clock at a time gives every data input an arrival at time zero, so an
# input's checks against that clock come from its own paths alone. A margin
# is the data arrival less the clock's arrival at the check, plus the check
# itself: for setup the latest time at the port that still meets the check,
# for hold the earliest, each taken at its worst end.
suppress_message STA 3442
foreach clock [all_clocks] { unset_input_delay -clock $clock $data_inputs }

foreach point $points {
    set_input_transition 0 [all_inputs]
    set timed {}
    foreach entry $slews($point) {
        lassign $entry kind port_name slew
        set port [get_ports -quiet $port_name]
        if {$port eq ""} { error "point $point names no port $port_name" }
        if {$kind eq "clock" && $port_name ni $clock_ports} { error "point $point: $port_name is no clock port" }
        if {$kind eq "data" && $port_name in $clock_ports} { error "point $point: $port_name is a clock port" }
        set_input_transition $slew $port
        if {$kind eq "data"} { lappend timed $port }
    }
    record point $point
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $timed {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                set worst [dict create]
                foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    set target [$end target_clk]
                    if {$target eq "NULL" || [get_name $target] ne $clock_name} continue
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set check [$end margin]
                    if {[$end min_max] eq "max"} {
                        set kind setup
                        set margin [expr {$arrival - $latency + $check}]
                    } else {
                        set kind hold
                        set margin [expr {$latency - $arrival + $check}]
                    }
                    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set key "$kind $edge"
                    if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                        dict set worst $key $margin
                    }
                }
                dict for {key margin} $worst {
                    lassign $key kind edge
                    record $kind $point $name $clock_name $edge $transition [format %.3f [expr {$margin * 1e12}]]
                }
            }
        }
        unset_input_delay -clock $clock $data_inputs
    }
}

record done
close $channel
file rename -force $margins.part $margins
puts "Input margins: $margins"
