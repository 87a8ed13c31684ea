source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(PORT_BUFFER_INPUT) $::env(PORT_BUFFER_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# The placement leaves the ports unbuffered (DONT_BUFFER_PORTS in config.mk),
# since buffers at all of the top's 1,293 signal ports took 1,259 cells (run
# t15). The sign-off's electrical check asks for a buffer or pad at every
# digital port.
# After hold repair most ports already meet one: the dispatch and load inputs
# reach their registers through hold buffers, and most others meet a buffer
# or inverter of the repairs. Each signal port whose net still meets a gate,
# a register or a slice pin gets one buffer here, beside its pin. Hold
# repair ran before, so the hold buffers count, and a buffer here only adds
# delay to a path that met hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell BUFx4_ASAP7_75t_R

# A buffer here is any buffer or inverter of the library, the hold buffers too.
proc meets_only_buffers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} { return 0 }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} { return 0 }
  }
  return 1
}

# FAR INPUTS (off unless PORT_BUFFER_REACH_UM is set)
# An input that meets only buffers can still drive a long wire from its pin to
# them. On t24 the top's timing model was up to 3.0 ps optimistic on the
# setup arcs of 63 inputs at 30 ps of port slew, each of which drove 7.7 to
# 19.5 fF from its pin to its first cell (a hold buffer at 40 of them, a
# repair buffer away from the pin at 22, an inverter at one): the timer adds the
# wire's own slew to the port's at the buffer, and the model's tables grow
# more slowly with the port's slew. With PORT_BUFFER_REACH_UM set, an input
# whose pin lies farther than that (x plus y) from any pin that it meets gets
# a buffer at the pin as well, which keeps the wire from the pin short. Trial
# t25 set 10 um: 287 more ports buffered, and the model matched the layout at
# every corner.
set reach [expr {[info exists ::env(PORT_BUFFER_REACH_UM)] && $::env(PORT_BUFFER_REACH_UM) ne "" ?
                 round($::env(PORT_BUFFER_REACH_UM) * $dbu) : -1}]
proc far_input {bterm net} {
  if {$::reach < 0 || [$bterm getIoType] ne "INPUT"} { return 0 }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    if {abs($x - $px) + abs($y - $py) > $::reach} { return 1 }
  }
  return 0
}

log_cmd global_route -start_incremental
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] == 0} continue
  if {[meets_only_buffers $net] && ![far_input $bterm $net]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # After the port's own driver for an input, after the cell that drives the
  # port for an output: either way the new buffer meets the port.
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  # An output that is also read inside keeps those readers on its driver, so
  # that the buffer drives the port alone.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inst [$block findInst [get_full_name $buffer]]
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  lappend buffered [$bterm getName]
}
utl::info FLW 961 "[llength $buffered] ports buffered: [join $buffered {, }]"

# SCAN ENABLE TREE
# The functional constraints hold the scan enable register's output by case
# analysis, and a net that they hold has no edge to time, so every repair
# after the placement passes its tree by. On t23's final layout the
# sign-off's electrical check read 385 ps at SS (limit 320) on a branch of 38
# scan enables, which read 77 ps on global routes with the case analysis and
# 462 ps without it. The output is freed for this repair alone (the session
# writes no constraints), which keeps a fifth of the slew limit in hand, as
# the placement's does.
set scan_enable_output [get_pins {u_test.scan_enable$_DFF_P_/QN}]
unset_case_analysis $scan_enable_output
log_cmd estimate_parasitics -global_routing
log_cmd repair_design -slew_margin 20
# Held again as the functional constraints hold it, for the reports below
set_case_analysis 1 $scan_enable_output

log_cmd detailed_placement
log_cmd global_route -end_incremental
utl::info FLW 963 "ports and scan trees placed and routed again"

# Every port now meets a buffer, or nothing
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  if {![meets_only_buffers $net]} {
    utl::error FLW 962 "port [$bterm getName] still meets a cell other than a buffer"
  }
}

log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(PORT_BUFFER_OUTPUT)
