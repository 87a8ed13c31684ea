set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set instances $::env(FLAT_INSTANCES)
set report $::env(FLAT_REPORT)
set keys {setup_slack setup_tns hold_slack hold_tns unannotated}
set results {}

proc result {key value passed} {
    lappend ::results [list flat_${key}_$::mode\_$::corner $value 0 [expr {$passed ? "PASS" : "FAIL"}]]
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
    return $path
}

# The value on the one line of a report that starts with the given words
proc reported {words command} {
    with_output_to_variable text $command
    foreach line [split $text \n] {
        if {[regexp "^$words (\\S+)\$" [string trim $line] -> value] && [string is double -strict $value]} {
            return $value
        }
    }
    error "no '$words' line in the output of '$command': [string trim $text]"
}

if {[catch {

    # LIBRARIES
    # One corner a session, so every derate, library and generated clock
    # belongs to that corner alone.
    define_corners $corner
    foreach library $::env(FLAT_LIBERTY) { read_liberty [readable $library] }

    # PORT BUDGETS
    # The budgets count from the mean clock arrival at the top's own
    # registers, as in the top's flow and sign-off, where the slices are
    # macros. Read flat, the mean would take in every slice register and move
    # the reference, so the constraints are first resolved on the top alone,
    # with the copies of the block left empty, and written out.
    read_verilog [readable $::env(FLAT_TOP_NETLIST)]
    link_design -hier $top
    read_spef [readable $::env(FLAT_TOP_SPEF)]
    set ::clock_tree_built 1
    read_sdc [readable $::env(FLAT_SDC)]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $report.sdc
    set channel [open $report.sdc]
    set references [lsort -unique [regexp -all -inline -line {\-clock \[get_clocks \{\S+\}\] .*?-reference_pin \[get_pins \{\S+\}\]} [read $channel]]]
    close $channel
    foreach reference $references {
        regexp {get_clocks \{(\S+)\}.*get_pins \{(\S+)\}} $reference -> clock pin
        puts "port budgets of $clock count from $pin"
    }

    # DESIGN
    read_verilog [readable $::env(FLAT_BLOCK_NETLIST)]
    if {![link_design -hier $top -no_black_boxes]} { error "$top does not link: a cell is in no library" }

    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1} { error "$top has no instance $instance" }
        if {[get_property $cell ref_name] ne $block} {
            error "$instance is a [get_property $cell ref_name], not a $block"
        }
    }
    set copies [llength [get_cells -quiet * -filter "ref_name == $block"]]
    if {$copies != [llength $instances]} { error "$top holds $copies copies of $block, and [llength $instances] are named" }

    # PARASITICS
    # Every copy of the block gets the block's own SPEF under its instance.
    read_spef $::env(FLAT_TOP_SPEF)
    set block_spef [readable $::env(FLAT_BLOCK_SPEF)]
    foreach instance $instances { read_spef -path $instance $block_spef }

    # CONSTRAINTS
    read_sdc $report.sdc
    set_propagated_clock [all_clocks]

    # ANNOTATION
    # A driver without parasitics fails unless its net has no load (an unused
    # adder output or a repair buffer left driving nothing), because then no
    # path is timed through it.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set counted 0
    set drivers 0
    set missing {}
    set unloaded {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
            incr counted
            incr drivers $count
            continue
        }
        set pin [get_pins -quiet $line]
        if {[llength $pin] != 1 && [llength [get_ports -quiet $line]] != 1} {
            error "unread line of the annotation report: $line"
        }
        # Past a few hundred the SPEF is plainly short, and loads are not looked up.
        if {[llength $pin] != 1 || [llength $missing] + [llength $unloaded] >= 200} {
            lappend missing $line
            continue
        }
        set loads [reported "Number of loads:" [list report_net [get_full_name [get_nets -of_objects $pin]]]]
        if {$loads == 0} { lappend unloaded $line } else { lappend missing $line }
    }
    if {$counted != 2} { error "the annotation report has no driver counts: [string trim $text]" }
    if {$drivers != [llength $missing] + [llength $unloaded]} { error "the annotation report counts $drivers drivers and lists [expr {[llength $missing] + [llength $unloaded]}]" }
    puts "drivers without parasitics on nets without loads: [llength $unloaded] [lsort $unloaded]"
    foreach pin [lrange [lsort $missing] 0 19] { puts "no parasitics: $pin" }
    result unannotated [llength $missing] [expr {[llength $missing] == 0}]

    # SLACK
    set setup_slack [reported "worst slack max" {report_worst_slack -max -digits 3}]
    set setup_tns [reported "tns max" {report_tns -max -digits 3}]
    set hold_slack [reported "worst slack min" {report_worst_slack -min -digits 3}]
    set hold_tns [reported "tns min" {report_tns -min -digits 3}]
    if {abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} { error "no timed path in $mode mode" }
    result setup_slack $setup_slack [expr {$setup_slack >= 0}]
    result setup_tns $setup_tns [expr {$setup_tns >= 0}]
    result hold_slack $hold_slack [expr {$hold_slack >= 0}]
    result hold_tns $hold_tns [expr {$hold_tns >= 0}]

    # REPORTS
    # The worst paths, and the worst endpoint inside the copies of the block
    # and in the top's own logic, to compare with each level's sign-off.
    report_checks -path_delay max -format full_clock_expanded -digits 2 > $report.setup.txt
    report_checks -path_delay min -format full_clock_expanded -digits 2 > $report.hold.txt
    set inside [get_cells [lmap instance $instances { string cat $instance /* }]]
    set own [get_cells * -filter "ref_name != $block"]
    foreach side {max min} {
        report_checks -path_delay $side -to $inside -format end -digits 2 >> $report.ends.txt
        report_checks -path_delay $side -to $own -format end -digits 2 >> $report.ends.txt
    }

} reason]} {
    puts "FLAT FAIL $mode $corner: $reason"
    foreach key $keys {
        if {[lsearch -index 0 $results flat_${key}_$mode\_$corner] < 0} { result $key - 0 }
    }
}

# RESULTS
set failed 0
set channel [open $report.txt w]
foreach line $results {
    puts [join $line]
    puts $channel [join $line]
    if {[lindex $line 3] ne "PASS"} { set failed 1 }
}
close $channel
exit $failed
