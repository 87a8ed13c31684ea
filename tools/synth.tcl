# gatesyn tools/synth.tcl TOP FILE_LISTS SDC OUT_DIR [BLACK_BOX ..]
lassign $argv top file_lists sdc_file out_dir
set black_boxes [lrange $argv 4 end]
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.04}]
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]

# LIBRARIES
# RVT is read first and alone gives the sequential cells. LVT and SLVT add
# faster logic, which the leakage price keeps to the late cones.
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# BARRED CELLS
# DFFHQx4 and the set-reset flop have no scan twin. Scan flops and clock gates
# come only from the scan step and the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL}

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $leak_price]

# DESIGN
# Several lists may be given, joined by commas; a source named twice is read once.
set sources {}
foreach file_list [split $file_lists ,] {
    set list_dir [file dirname $file_list]
    set channel [open $file_list]
    foreach line [split [read $channel] "\n"] {
        set word [string trim $line]
        if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} continue
        if {![file exists $word]} { set word [file join $list_dir $word] }
        if {$word ni $sources} { lappend sources $word }
    }
    close $channel
}

set box_options {}
foreach box $black_boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the clock
# is taken as ideal here, as it is in layout before the tree is built.
set_clock_latency 0 [all_clocks]

# Clock gates, lockup latches and clock muxes stay as the RTL placed them,
# also where an enable is constant.
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^(ICG|DLL|DHL)} [get_property $cell ref_name]]} { lappend placed $cell }
}
# The clock mux is two plain kit cells, which synthesis would otherwise merge
# into the logic around them.
foreach cell [get_cells -hierarchical *u_clock_mux*/*] {
    if {[regexp {_ASAP7_75t_} [get_property $cell ref_name]]} { lappend placed $cell }
}
if {[llength $placed]} { set_dont_touch $placed }

synthesize -effort $effort -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells -hierarchical *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} { dict incr counts $vt }
}
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out_dir/vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "all %7d" $total]
close $report
