set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set bump_pitch 40.0
set pad_size 16.0

# M9 STRAPS
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$straps($name) eq ""} {
    utl::error FLW 931 "$name has no M9 straps to put bumps on"
  }
}

# BUMP ARRAY
# The array is centred on the die, VDD and VSS alternating in both directions.
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set columns [expr {int(floor($width / $bump_pitch))}]
set rows [expr {int(floor($height / $bump_pitch))}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# Each bump feeds the M9 straps of its net under its pad, at three heights.
set half [expr {$pad_size / 2}]
foreach name {VDD VSS} {
  set points($name) {}
  set count($name) 0
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set fed 0
    foreach strap $straps($name) {
      lassign $strap xmin ymin xmax ymax
      set centre [expr {($xmin + $xmax) / 2 / $dbu}]
      if {abs($centre - $x) > $half} continue
      foreach dy [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
        set feed [expr {$y + $dy}]
        if {$feed * $dbu < $ymin || $feed * $dbu > $ymax} continue
        lappend points($name) [format {["M9", %.3f, %.3f]} $centre $feed]
        set fed 1
      }
    }
    if {!$fed} {
      utl::error FLW 932 [format "bump %s at %.1f %.1f lies over no %s strap" $name $x $y $name]
    }
    incr count($name)
  }
}

# SOURCES FILE
set out [open $::env(TOP_BUMPS) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out "  [join $points($name) ",\n  "],"
  puts $out "\]"
}
close $out
utl::info FLW 933 [format "%d bumps at %.0f um: %d VDD, %d VSS, %d and %d feed points" \
  [expr {$rows * $columns}] $bump_pitch $count(VDD) $count(VSS) \
  [llength $points(VDD)] [llength $points(VSS)]]
