# Reports and checks on the placed slice, with the functional constraints,
# derates and uncertainty as read, at the slow corner.
set out $::env(SLICE_PLACED_DIR)
file mkdir $out
set block [ord::get_db_block]
set failures {}

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/timing.txt
report_tns -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_checks -path_delay max -through [get_pins -hierarchical *request*/QN] -fields {fanout} -digits 1 > $out/loop.txt

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set setup_file [open $out/check_setup.txt w]
puts $setup_file $setup_report
close $setup_file
if {[string trim $setup_report] ne ""} { lappend failures "check_setup: see check_setup.txt" }

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins unconnected" }

# MACROS
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] is unplaced or outside the die"
    }
}

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set vt_file [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $vt_file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $vt_file [format "all %7d" $total]
close $vt_file

# VIEWS
# The DEF serves the early sign-off and the floorplan check, the netlist the
# equivalence check (tap cells have no function and are left out).
write_def $out/iq_slice.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $out/iq_slice.v
report_design_area > $out/area.txt

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    error "the placed slice fails [llength $failures] checks"
}
puts "Placed slice: checks passed"
