# LAYOUT TOOL SETTINGS
source $::env(LAYOUT_SETTINGS)

# CLOCK SOURCE REGION
# The phase counter, the ten clock muxes and the inverters between them are
# kept in one small box in the middle of the spine, level with the clock pin. The
# phase wires are then short and alike, so the shift phases reach every mux
# at the same time, and the functional trees start from one place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns $::env(TOP_SLICE_COLUMNS)
set rows $::env(TOP_SLICE_ROWS)
set spine_lo [expr {[lindex $columns 0] + $::env(TOP_SLICE_WIDTH)}]
set spine_hi [lindex $columns 1]
set channel_lo [expr {[lindex $rows 2] + $::env(TOP_SLICE_HEIGHT)}]
set channel_hi [lindex $rows 1]
set centre_x [expr {($spine_lo + $spine_hi) / 2}]
set centre_y [expr {($channel_lo + $channel_hi) / 2}]
set half 8.0

set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_test.shift_phase* $name] || [string match *u_clock_mux* $name]} {
    lappend clock_cells $inst
  }
}

# Inverters and buffers on the phase wires, from the counter to the muxes
set phase_drivers {}
set frontier {}
foreach inst $clock_cells {
  if {[string match u_test.shift_phase* [$inst getName]]} {
    lappend frontier [[$inst findITerm QN] getNet]
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $clock_cells} continue
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    lappend clock_cells $inst
    lappend phase_drivers $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
    }
  }
}

# PHASE DRIVERS
# Each phase is a clock from its counter register through an inverter to four
# or two muxes, ahead of the trees, where no repair sizes cells. Synthesis
# leaves the smallest register and an inverter of a third of the unit drive
# there, with an 83 ps edge at the muxes at FF. That edge and the slow register
# lengthen every shift clock path by about 40 ps at FF, and the 5% derates then
# widen the gap between early and late arrivals that hold is repaired against.
# The registers get the double drive and the inverters a fourfold one.
set db [ord::get_db]
set stronger {DFFHQN DFFHQNx2_ASAP7_75t_R INV INVx4_ASAP7_75t_R BUF BUFx4_ASAP7_75t_R}
set phase_registers [lmap cell $clock_cells {expr {[string match u_test.shift_phase* [$cell getName]] ? $cell : [continue]}}]
foreach cell [concat $phase_registers $phase_drivers] {
  set master [[$cell getMaster] getName]
  foreach {prefix target} $stronger {
    if {[string match ${prefix}* $master] && $master ne $target} {
      $cell swapMaster [$db findMaster $target]
      utl::info FLW 946 "phase driver [$cell getName]: $master to $target"
    }
  }
}

set region [odb::dbRegion_create $block clock_source]
odb::dbBox_create $region [expr {round(($centre_x - $half) * $dbu)}] [expr {round(($centre_y - $half) * $dbu)}] \
  [expr {round(($centre_x + $half) * $dbu)}] [expr {round(($centre_y + $half) * $dbu)}]
set group [odb::dbGroup_create $region clock_source]
foreach inst $clock_cells {
  $group addInst $inst
}
utl::info FLW 943 [format "%d clock source cells kept in %.0f um around %.1f %.1f" \
  [llength $clock_cells] [expr {2 * $half}] $centre_x $centre_y]

# LOCKUP LATCHES
# Each latch opens on the falling edge of the slice before it, so in
# functional mode its output has half a cycle to reach the next slice. The
# eight latches into slice k are kept beside that slice's scan pins, at the
# south end of its spine edge, so that half cycle is spent on a short wire.
# The box into slice 1 lies in the same channel as the clock source box, and
# stops a micron short of it, since a cell in both fails the placement check.
set lockup_east [expr {min($spine_lo + 14.0, $centre_x - $half - 1.0)}]
for {set phase 1} {$phase < 4} {incr phase} {
  set bottom [lindex $rows $phase]
  set region [odb::dbRegion_create $block lockup_phase$phase]
  odb::dbBox_create $region [expr {round(($spine_lo + 2.16) * $dbu)}] [expr {round(($bottom - 2.0) * $dbu)}] \
    [expr {round($lockup_east * $dbu)}] [expr {round(($bottom + 8.0) * $dbu)}]
  set group [odb::dbGroup_create $region lockup_phase$phase]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "g_chain*.u_lockup_phase$phase.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 8} {
    utl::error FLW 944 "expected 8 lockup latches into slice $phase, found $count"
  }
}

# SCAN FLOPS
source $::env(TOP_FLOW_DIR)/../common/scan_replace.tcl
