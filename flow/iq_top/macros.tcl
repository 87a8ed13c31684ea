set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE INSTANCES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iq_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 901 "expected 8 instances of iq_slice, found [llength $slices]"
}
set slices [lsort -integer -index 0 $slices]

# PIN EDGE
# The slice's ports sit on one long edge. Each column is turned so that this
# edge faces the spine.
set master [[lindex $slices 0 1] getMaster]
set centre [expr {[$master getWidth] / 2}]
set east 0
set west 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] + [$box xMax] > 2 * $centre} { incr east } else { incr west }
    }
  }
}
if {$east >= $west} {
  set orient {R0 MY}
} else {
  set orient {MY R0}
  utl::warn FLW 902 "slice pins lie on its west edge, so the west column is mirrored"
}

# PLACEMENT
set columns $::env(TOP_SLICE_COLUMNS)
set rows $::env(TOP_SLICE_ROWS)
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $columns $column] [lindex $rows $row]] \
    -orientation [lindex $orient $column]
  $inst setPlacementStatus FIRM
}

foreach entry $slices {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  utl::info FLW 903 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
