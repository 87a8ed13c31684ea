# CONSTRAINTS BEHIND THE TREE
# Port delays follow the mean arrival at the registers once the tree is built,
# so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement

# SLICE INSERTION DELAY
# Taken from the slice's slow timing view: the rising arc of its longest clock
# path, at an input slew of 20 ps, near that of the trees built here.
set channel [open $::env(TOP_SLICE_LIB_SLOW)]
set text [read $channel]
close $channel
set start [string first max_clock_tree_path $text]
if {$start < 0 || ![regexp -start $start {values\s*\(\s*"([^"]*)"} $text -> row]} {
  utl::error FLW 952 "the slice's slow view has no max_clock_tree_path"
}
set insertion [lindex [split $row ,] 3]
utl::info FLW 953 "slice insertion delay $insertion ps"

# BRANCHES
# The registers behind each mux: the top's own for the core and fabric muxes,
# the slice behind its own mux.
proc branch_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks [list [$inst getName] [$iterm getMTerm]]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend sinks [list [$inst getName] [$iterm getMTerm]]
      }
    }
  }
  return $sinks
}

proc branch_latency {mux insertion} {
  set net [[$mux findITerm Y] getNet]
  set total 0.0
  set count 0
  foreach sink [branch_sinks $net] {
    lassign $sink name mterm
    set pin [get_pins $name/[$mterm getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      set arrival [expr {$arrival + $insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set block [ord::get_db_block]
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux*.u_mux [$inst getName]]} { lappend muxes $inst }
}
set latencies [dict create]
foreach mux $muxes {
  dict set latencies [$mux getName] [branch_latency $mux $insertion]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]

# BALANCE
# Delay buffers go at the root of each early tree, right after its mux, until
# the branch is within 10 ps of the latest one.
set delay_cell BUFx4_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach mux $muxes {
  set name [$mux getName]
  lassign [$mux getLocation] x y
  while {[dict get $latencies $name] < $target - 10.0} {
    set net [[$mux findITerm Y] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
      -buffer_name clock_delay -net_name clock_delay \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
    estimate_parasitics -placement
    dict set latencies $name [branch_latency $mux $insertion]
  }
  utl::info FLW 954 [format "%s: %.1f ps against %.1f" $name [dict get $latencies $name] $target]
}
utl::info FLW 955 "$added clock delay buffers"
log_cmd detailed_placement
log_cmd estimate_parasitics -placement

# REPAIR
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
log_cmd detailed_placement
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
