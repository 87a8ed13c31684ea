source $::env(SCRIPTS_DIR)/util.tcl
set out $::env(SLICE_REPORT_DIR)
file mkdir $out
set mode $::env(SLICE_REPORT_MODE)

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_REPORT_DB)
source $::env(SLICE_FLOW_DIR)/rc.tcl

# PARASITICS
if {[info exists ::env(SLICE_REPORT_SPEF)] && $::env(SLICE_REPORT_SPEF) ne ""} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SLICE_REPORT_SPEF) }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CONSTRAINTS
# func_free is the flow's view, with scan_en free. shift holds scan_en at 1,
# and then OpenSTA leaves the registers behind clock gates untimed, so their
# shift paths are judged in func_free, where hold does not depend on the
# period.
if {$mode eq "func_free"} {
    set ::env(SCAN_EN_FREE) 1
    set sdc $::env(PROJECT_ROOT)/constraints/iq_slice_func.sdc
} else {
    catch {unset ::env(SCAN_EN_FREE)}
    set sdc $::env(PROJECT_ROOT)/constraints/iq_slice_$mode.sdc
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
set report [open $out/timing_$mode.txt w]
foreach side {max min} {
    foreach corner $::env(CORNERS) {
        with_output_to_variable slack { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
        puts $report "$side $corner: [lindex [string trim $slack] end]"
    }
    with_output_to_variable total { report_tns -$side -digits 1 }
    puts $report "$side both: [string trim $total]"
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths_${mode}_$side.txt
}
close $report

# CELLS
# Hold cells are those that repair_timing -hold names hold*.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set areas [dict create all 0 hold 0]
set counts [dict create all 0 hold 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    if {[string match hold* [$inst getName]]} {
        dict incr counts hold
        dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [open $out/cells.txt w]
puts $cells [format "cells          %7d  %9.1f um2" [dict get $counts all] [dict get $areas all]]
puts $cells [format "hold buffers   %7d  %9.1f um2  %5.2f%% of cell area" [dict get $counts hold] \
    [dict get $areas hold] [expr {100.0 * [dict get $areas hold] / [dict get $areas all]}]]
foreach vt {R L SL} {
    puts $cells [format "%-3s            %7d  %5.1f%%" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / [dict get $counts all]}]]
}
close $cells

# CLOCK
report_clock_skew -digits 1 > $out/clock_$mode.txt
report_clock_latency -digits 1 >> $out/clock_$mode.txt
