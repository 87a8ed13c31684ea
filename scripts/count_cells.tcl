set stage $::env(ACCOUNT_STAGE)
set names_file $::env(ACCOUNT_NAMES)
set report_file $::env(ACCOUNT_REPORT)

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
    return $path
}

# ORIGINS
# Each instance keeps the stage that first held it. Names survive resizing and
# legalization, so an instance that is missing from the previous stage's list
# was added since.
set origins [dict create]
if {$::env(ACCOUNT_EARLIER) ne ""} {
    set channel [open [readable $::env(ACCOUNT_EARLIER)]]
    while {[gets $channel line] >= 0} {
        lassign $line name origin
        dict set origins $name $origin
    }
    close $channel
    if {[dict size $origins] == 0} { error "$::env(ACCOUNT_EARLIER) lists no instance" }
}

read_db [readable $::env(ACCOUNT_DB)]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLASSES
# The repairs name what they insert. Buffers called rebuffer or remap come from
# the repair that timing-driven global placement runs when they appear in
# placement, and from setup repair when they appear later.
proc class_of {name master origin} {
    if {[$master isBlock]} { return macro }
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} { return tap }
    if {[string match FILLER* $cell]} { return filler }
    if {[string match DECAP* $cell]} { return decap }
    if {[string match {g_chain*.u_lockup_*} $name]} { return lockup }
    if {$origin eq "synthesis"} { return synthesis }
    if {[string match TIE* $cell]} { return tie }
    if {[regexp {^(clkbuf|clkload|clock_root|clock_delay|cts)} $name]} { return clock_tree }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
    if {[regexp {^(load_slew|max_length|max_cap|fanout|wire)\d+$} $name]} { return design_repair }
    if {[regexp {^(rebuffer|remap|split|clone)\d+$} $name]} {
        if {$origin eq "placement"} { return design_repair }
        return setup_repair
    }
    return other
}

set classes {synthesis lockup tap filler decap tie port_buffer design_repair setup_repair clock_tree hold other macro}
set count [dict create]
set area [dict create]
set other_names {}
set listing [open $names_file w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $origins $name]} {
        set origin [dict get $origins $name]
    } else {
        set origin $stage
    }
    set class [class_of $name $master $origin]
    set key [list $class $origin]
    if {![dict exists $count $key]} {
        dict set count $key 0
        dict set area $key 0.0
    }
    dict incr count $key
    dict set area $key [expr {[dict get $area $key] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {$class eq "other" && [llength $other_names] < 20} { lappend other_names $name }
    # Fill goes in last, so no later stage looks its names up.
    if {$class ni {filler decap}} { puts $listing [list $name $origin] }
}
close $listing

# TABLE
# Placed cells leave out macros, taps and fill, as the sign-off figure does.
set report [open $report_file w]
set placed 0
set placed_area 0.0
foreach class $classes {
    foreach key [lsort [dict keys $count]] {
        if {[lindex $key 0] ne $class} continue
        set line [format "%-10s %-14s %-10s %7d %10.2f" $stage $class [lindex $key 1] [dict get $count $key] [dict get $area $key]]
        puts $line
        puts $report $line
        if {$class ni {macro tap filler decap}} {
            incr placed [dict get $count $key]
            set placed_area [expr {$placed_area + [dict get $area $key]}]
        }
    }
}
set line [format "%-10s %-14s %-10s %7d %10.2f" $stage placed all $placed $placed_area]
puts $line
puts $report $line
close $report
if {[llength $other_names]} { puts "unclassified, such as: $other_names" }
