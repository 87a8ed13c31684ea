source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SOURCES
# The bump list holds the feed points as sign-off reads them. The analysis
# takes them as 1.6 um sources, the width of an M9 strap.
set channel [open $::env(TOP_BUMPS)]
set text [read $channel]
close $channel
set volts [dict create {*}$::env(PWR_NETS_VOLTAGES) {*}$::env(GND_NETS_VOLTAGES)]
set folder [file dirname $::env(TOP_BUMPS)]
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $text -> body]} {
    utl::error FLW 941 "$::env(TOP_BUMPS) has no sources for $name"
  }
  set out [open $folder/$name.vsrc w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
    puts $out "$x, $y, 1.6, [dict get $volts $name]"
    incr count
  }
  close $out
  if {$count == 0} {
    utl::error FLW 942 "no feed points for $name"
  }
}

# DROP
# The flow loads the slow and fast corners only. The slow one, with the
# highest leakage, stands in for the typical corner that sign-off reads.
report_power -scene slow
foreach name {VDD VSS} {
  analyze_power_grid -net $name -corner slow -vsrc $folder/$name.vsrc \
    -voltage_file $folder/$name.voltage.csv
}
