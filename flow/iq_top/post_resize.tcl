# PHASE REGISTER BRANCH OF SCAN_EN
# The phase register samples scan_en at every core edge, so the gates that
# take it there get a branch of their own, which leaves the port ahead of the
# scan-enable tree. On the tree, which reaches some 6,000 scan flops, clock
# gates and slices, they came last, 1.5 ns from the port. The placement's
# repair may already have put buffers on the net, so the gates are looked for
# behind them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

set gates {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net inversions
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" || $master eq "iq_slice"} continue
    if {[regexp {^(BUF|INV)} $master]} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [list [$output getNet] [expr {$inversions + $step}]] }
      }
      continue
    }
    if {$inversions % 2} {
      utl::error FLW 973 "[$inst getName] takes scan_en through an odd number of inverters"
    }
    lappend gates $iterm
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 971 "scan_en reaches no gate of the phase register"
}

set pins {}
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $port_net
  lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
insert_buffer -net [get_nets [$port_net getName]] -load_pins [get_pins $pins] \
  -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
  -buffer_name scan_en_phase -net_name scan_en_phase
utl::info FLW 972 "scan_en branch to the phase register: [join $pins {, }]"

source $::env(SCAN_ENABLE_TREE_TCL)
