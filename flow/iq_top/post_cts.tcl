# CONSTRAINTS BEHIND THE TREE
# Port delays follow the mean arrival at the registers once the tree is built,
# so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/port_reference.tcl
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

# A branch's latency counts from its mux. In func mode every mux but the
# fabric one is fed from the same clock root, and in shift mode all ten are fed
# from the phase registers, so branches that match behind their muxes match in
# both modes. The fabric branch's own path from its pin does not count, since
# clk_fabric is asynchronous to the core in func mode.
proc branch_latency {mux insertion} {
  set output [[$mux findITerm Y] getNet]
  set start [get_property [get_pins [$mux getName]/Y] arrival_max_rise]
  set total 0.0
  set count 0
  foreach sink [branch_sinks $output] {
    lassign $sink name mterm
    set pin [get_pins $name/[$mterm getName]]
    set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      set arrival [expr {$arrival + $insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# CLOCK GATES
# A gated bank has a tree of its own behind its gate, and the tree builder
# hangs the gate on a leaf of its branch, so the bank was clocked about 100 ps
# after the rest of the branch. At the ports and across the modes that skew
# took over a thousand hold buffers. Each gate's clock input therefore moves
# up its branch, buffer by buffer, to the net whose arrival makes up for the
# gate and its tree.
proc register_mean {sinks} {
  set total 0.0
  set count 0
  foreach sink $sinks {
    lassign $sink name mterm
    set total [expr {$total + [get_property [get_pins $name/[$mterm getName]] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Registers behind a net, not through clock gates
proc ungated_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks [list [$inst getName] [$iterm getMTerm]]
      }
    }
  }
  return $sinks
}

# Nets from a gate's clock input up to its mux, through buffers and
# inverters, each with the count of inversions between it and the gate
proc nets_to_mux {net} {
  set nets [list [list $net 0]]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match *u_clock_mux*.u_mux [$inst getName]]} { return $nets }
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      return {}
    }
    set net {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq ""} { return {} }
    lappend nets [list $net $inversions]
  }
}

proc net_start {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# WIRES FOR THE BRANCHES
# The core tree's wires run the length of the spine, and on global routes its
# branch came out about 50 ps later than the placement estimate had it, while
# the short fabric tree and the delay buffers barely moved. Gates and branches
# are therefore measured on a trial global route. Each change below is routed
# incrementally, and the routing stage routes everything again later.
log_cmd global_route -allow_congestion
log_cmd estimate_parasitics -global_routing

set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock [$gate findITerm CLK]
  set chain [nets_to_mux [$clock getNet]]
  if {$chain eq ""} {
    utl::warn FLW 956 "[$gate getName]: no path of buffers to a clock mux, left in place"
    continue
  }
  set mux_net [lindex $chain end 0]
  set late [expr {[register_mean [branch_sinks [[$gate findITerm GCLK] getNet]]] - [register_mean [ungated_sinks $mux_net]]}]
  set reference [net_start [lindex $chain 0 0]]
  set best [lindex $chain 0 0]
  foreach entry $chain {
    lassign $entry net inversions
    if {$inversions % 2} continue
    if {abs([net_start $net] - ($reference - $late)) < abs([net_start $best] - ($reference - $late))} {
      set best $net
    }
  }
  if {$best ne [lindex $chain 0 0]} {
    global_route -start_incremental
    $clock disconnect
    $clock connect $best
    global_route -end_incremental
    incr moved
  }
  estimate_parasitics -global_routing
  set after [expr {[register_mean [branch_sinks [[$gate findITerm GCLK] getNet]]] - [register_mean [ungated_sinks $mux_net]]}]
  utl::info FLW 957 [format "%s: bank %.1f ps after its branch, %.1f ps once its clock input is on %s" \
    [$gate getName] $late $after [$best getName]]
}
utl::info FLW 958 "$moved clock gates moved up their branches"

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
    global_route -start_incremental
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
      -buffer_name clock_delay -net_name clock_delay \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    global_route -end_incremental
    incr added
    estimate_parasitics -global_routing
    dict set latencies $name [branch_latency $mux $insertion]
  }
  utl::info FLW 954 [format "%s: %.1f ps against %.1f" $name [dict get $latencies $name] $target]
}
utl::info FLW 955 "$added clock delay buffers"

log_cmd detailed_placement
log_cmd estimate_parasitics -placement

# REPAIR
# Setup only. The clock wires' global routes moved the arrivals by tens of ps
# from the placement estimate, so hold repaired here was partly wasted and
# partly done again, and hold is repaired once, on the global routes.
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
log_cmd detailed_placement
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
