set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# SLICE COLUMNS
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_boxes {}
set east_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iq_slice"} continue
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] < $middle} { lappend west_boxes $outline } else { lappend east_boxes $outline }
}
if {[llength $west_boxes] != 4 || [llength $east_boxes] != 4} {
  utl::error FLW 911 "pins need the slices placed in two columns of four"
}

# Gaps between the slices of one column, north first, in microns.
proc column_channels {boxes dbu} {
  set boxes [lsort -integer -decreasing -index 1 $boxes]
  set channels {}
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    set upper [lindex $boxes $i 1]
    set lower [lindex $boxes [expr {$i + 1}] 3]
    lappend channels [list [expr {$lower / $dbu}] [expr {$upper / $dbu}]]
  }
  return $channels
}
set west_channels [column_channels $west_boxes $dbu]
set east_channels [column_channels $east_boxes $dbu]

set spine_lo [expr {[tcl::mathfunc::max {*}[lmap box $west_boxes {lindex $box 2}]] / $dbu}]
set spine_hi [expr {[tcl::mathfunc::min {*}[lmap box $east_boxes {lindex $box 0}]] / $dbu}]
set slice_width [expr {([lindex $west_boxes 0 2] - [lindex $west_boxes 0 0]) / $dbu}]

# PORT GROUPS
# North and south pins spread over the spine and the inner half of each slice
# beside it, where vertical wires can run down to the port registers.
set reach [expr {$slice_width / 2}]
set north_south [format "%.3f-%.3f" [expr {$spine_lo - $reach}] [expr {$spine_hi + $reach}]]
proc channel_region {edge channel} {
  return [format "%s:%.3f-%.3f" $edge [lindex $channel 0] [lindex $channel 1]]
}

# Chains start in the spine and enter slice 0 and end at slice 7, so scan_in
# and the phase mark share the middle channel with the clocks. scan_out leaves from the strip
# below slice 3, the nearest part of the west edge to slice 7's scan pins at
# its south end.
set south_strip [format "left:%.3f-%.3f" [expr {[$die yMin] / $dbu}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $west_boxes {lindex $box 1}]] / $dbu}]]
set groups [list \
  disp_*      top:$north_south \
  iss_*       bottom:$north_south \
  ld_*        [channel_region right [lindex $east_channels 1]] \
  ahb_*       [channel_region left [lindex $west_channels 0]] \
  {clk_core clk_fabric rst_core_n rst_fabric_n scan_mode scan_en scan_in* scan_phase} \
              [channel_region left [lindex $west_channels 1]] \
  scan_out*   $south_strip]

set placed {}
foreach {patterns region} $groups {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  if {$names eq ""} {
    utl::error FLW 912 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
}

# Every port must fall in a group, or the pin placer puts it anywhere.
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    utl::error FLW 913 "port [get_name $port] has no edge"
  }
}
