source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FLOORPLAN
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iq_slice"} continue
  set box [$inst getBBox]
  puts [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
set edges {}
dict for {x boxes} $columns {
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {([lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]) / $dbu}]
    puts [format "channel at x %.3f: %.3f um" [expr {$x / $dbu}] $gap]
  }
  lappend edges $x [lindex $boxes 0 2]
}
set edges [lsort -integer $edges]
puts [format "spine %.3f um" [expr {([lindex $edges 2] - [lindex $edges 1]) / $dbu}]]

# CELLS
set count 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr count
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
puts [format "top cells without taps %d, %.1f um2" $count $area]
report_design_area

# TIMING
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
