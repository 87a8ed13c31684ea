set times $::env(TOP_VIEW_TIMES)
set channel [open $times.part w]

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
    return $path
}

proc record {args} { puts $::channel [join $args] }

# DESIGN
# Read as views.tcl reads it for the timing model, one corner a session.
read_db [readable $::env(TOP_VIEW_DB)]
foreach library $::env(TOP_VIEW_LIBERTY) { read_liberty [readable $library] }
read_spef [readable $::env(TOP_VIEW_SPEF)]

# CONSTRAINTS
# The model's own basis, read as the model's session reads it: the top's by
# default, another level's when VIEW_BASIS names its file.
readable $::env(TOP_VIEW_SDC_FILE)
if {[info exists ::env(VIEW_BASIS)] && $::env(VIEW_BASIS) ne ""} {
    source [readable $::env(VIEW_BASIS)]
} else {
    source [file join [file dirname [info script]] model_constraints.tcl]
}

record corner $::env(TOP_VIEW_CORNER)

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        record port $name clock
    } else {
        record port $name $direction
        if {$direction eq "input"} { lappend data_inputs $port }
    }
}

# Edge times, to count output arrivals from their own launching edge
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    set edge_time([get_name $clock],^) [expr {$rise * 1e12}]
    set edge_time([get_name $clock],v) [expr {$fall * 1e12}]
}

# POINTS
# Each point is a clock port slew, a data port slew and an external load on
# every output.
set points {}
foreach point $::env(TOP_VIEW_POINTS) {
    lassign [split $point /] clock_slew data_slew load
    lappend points [list $clock_slew $data_slew $load]
}

proc apply_point {index} {
    lassign [lindex $::points $index] clock_slew data_slew load
    set_input_transition $clock_slew [get_ports $::clock_ports]
    set_input_transition $data_slew $::data_inputs
    set_load $load [all_outputs]
}

# CLOCK TO OUTPUT
# The arrival at each output for every launching clock edge, early and late,
# with the constraints' own port delays in place as the model's writer had
# them.
foreach index [lsearch -all $points *] {
    apply_point $index
    record point $index {*}[lindex $points $index]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        with_output_to_variable text { report_arrival -digits 3 $port }
        foreach line [split [string trim $text] \n] {
            set line [string trim $line]
            if {$line eq ""} continue
            if {![regexp {^\((\S+) ([\^v])\)((?: [rf] -?[0-9.]+:-?[0-9.]+)+)$} $line -> clock edge spans]} {
                error "unread line of report_arrival for $name: $line"
            }
            set offset $edge_time($clock,$edge)
            set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
            foreach {transition span} $spans {
                lassign [split $span :] early late
                set output_transition [expr {$transition eq "r" ? "rise" : "fall"}]
                record delay_min $index $name $clock $edge_name $output_transition [format %.3f [expr {$early - $offset}]]
                record delay_max $index $name $clock $edge_name $output_transition [format %.3f [expr {$late - $offset}]]
            }
        }
    }
}

# SETUP AND HOLD
# The inputs get an arrival at time zero from one clock at a time, and the
# worst check of that clock that each input reaches is counted against the
# clock's arrival at the check, as the model counts its constraints from the
# clock port. Launch and capture on the same clock keep the bounds between
# the two clocks out of the count, as they are out of the model.
suppress_message STA 3442
foreach clock [all_clocks] { unset_input_delay -clock $clock $data_inputs }

foreach index [lsearch -all $points *] {
    apply_point $index
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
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
                    set key "$kind [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]"
                    if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                        dict set worst $key $margin
                    }
                }
                dict for {key margin} $worst {
                    lassign $key kind edge
                    record $kind $index $name $clock_name $edge $transition [format %.3f [expr {$margin * 1e12}]]
                }
            }
        }
        unset_input_delay -clock $clock $data_inputs
    }
}

record done
close $channel
file rename -force $times.part $times
puts "Port times: $times"
