# TREES BEHIND THE CLOCK MUXES
# Each clock mux gets a tree of its own, and the short nets from the clock
# pins to the muxes stay as they are. The tree builder would otherwise balance
# the slices' insertion delay ahead of the muxes, on the functional inputs
# alone, and the shift phases would reach the slices out of balance.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux*.u_mux [$inst getName]]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  }
}
if {[llength $roots] != 10} {
  utl::error FLW 951 "expected 10 clock muxes, found [llength $roots]"
}

# Nets behind the clock gates get trees of their own too, or their registers
# hang on the gate's output unbuffered.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]

# CLOCK ROOT
# One buffer beside the muxes drives them and the phase counter, so the long
# wire from the clock pin ends at a single input and the counter's registers
# get a sharp edge.
set region [$block findRegion clock_source]
set box [lindex [$region getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set root_net [[$block findBTerm clk_core] getNet]
insert_buffer -net [get_nets [$root_net getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
  -buffer_name clock_root -net_name clock_root -location $centre
