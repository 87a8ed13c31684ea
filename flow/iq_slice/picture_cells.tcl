set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# REGISTERS
# Flops and clock gates keep their RTL path in their names, while the logic
# cells are numbered. A register is sorted by its name, and a logic cell by
# the registers that reach it (source bits) and that it reaches (sink bits).
set VALID 1                 ;# entry valid flops
set LANE_VALID 2            ;# lane_valid flops
set AGE 4                   ;# age matrix flops
set STATE 8                 ;# other entry control flops
set FIELD 16                ;# entry fields written at allocation
set OTHER 32                ;# all other flops

set TO_ENTRY 1
set TO_AGE 2
set TO_OTHER 4

set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  set id [$inst getId]
  set inst_of($id) $inst
  set name [string map {\\ {}} [$inst getName]]

  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    lappend logic $id
    continue
  }

  if {[regexp {^g_entry\[\d+\]\.u_entry\.(.*)$} $name -> field]} {
    set group($id) entries
    set sink_bit($id) $TO_ENTRY
    if {[string match {valid$*} $field]} {
      set source_bit($id) $VALID
    } elseif {[regexp {^(payload|dst|dst_valid|op_class|lat|source_tag|producer|has_producer)[\[$]} $field]} {
      set source_bit($id) $FIELD
    } else {
      set source_bit($id) $STATE
    }
  } elseif {[string match u_age.* $name]} {
    set group($id) select
    set sink_bit($id) $TO_AGE
    set source_bit($id) $AGE
  } else {
    set group($id) rest
    set sink_bit($id) $TO_OTHER
    set source_bit($id) [expr {[string match {lane_valid\[*} $name] ? $LANE_VALID : $OTHER}]
  }
  if {[string match ICG* $master]} {
    set group($id) clock
  }
}

# LOGIC GRAPH
# Only the D pins and clock gate enables count as loads, so the scan chain and
# the scan enable tree do not tie every register to every other.
foreach id $logic {
  set fanin($id) {}
  set fanout($id) {}
  set pending($id) 0
}
foreach id $logic {
  foreach iterm [$inst_of($id) getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_id [[$load getInst] getId]
        if {[info exists fanin($load_id)]} {
          lappend fanout($id) $load_id
          incr pending($load_id)
        } elseif {[info exists sink_bit($load_id)] && [[$load getMTerm] getName] in {D ENA}} {
          lappend fanout($id) -$load_id
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver != "NULL"} {
        lappend fanin($id) [[$driver getInst] getId]
      } else {
        lappend fanin($id) port
      }
    }
  }
}

set order {}
foreach id $logic {
  if {$pending($id) == 0} {
    lappend order $id
  }
}
for {set i 0} {$i < [llength $order]} {incr i} {
  foreach load $fanout([lindex $order $i]) {
    if {$load > 0 && [incr pending($load) -1] == 0} {
      lappend order $load
    }
  }
}
if {[llength $order] != [llength $logic]} {
  error "logic graph has a loop: [llength $order] of [llength $logic] cells ordered"
}

foreach id $order {
  set bits 0
  foreach driver $fanin($id) {
    if {[info exists source_bit($driver)]} {
      set bits [expr {$bits | $source_bit($driver)}]
    } elseif {[info exists source($driver)]} {
      set bits [expr {$bits | $source($driver)}]
    }
  }
  set source($id) $bits
}
foreach id [lreverse $order] {
  set bits 0
  foreach load $fanout($id) {
    if {$load < 0} {
      set bits [expr {$bits | $sink_bit([expr {-$load}])}]
    } else {
      set bits [expr {$bits | $sink($load)}]
    }
  }
  set sink($id) $bits
}

# LOGIC GROUPS
# Allocation sees only the valid bits of the entries and lanes. The select
# sees the age matrix and the entry control state, but no fields. Logic fed by
# neither the entries nor the age matrix is slice logic outside them, except
# buffers, which follow their loads because repair puts them on the lane and
# broadcast buses that run into the entries.
set entry_or_age [expr {$VALID | $STATE | $FIELD | $AGE}]
foreach id $order {
  set from $source($id)
  set to $sink($id)
  if {$from != 0 && ($from & ~($VALID | $LANE_VALID)) == 0 && ($to & ($TO_ENTRY | $TO_AGE)) != 0} {
    set group($id) alloc
  } elseif {($from & $AGE) != 0 && ($from & ~($AGE | $VALID | $STATE)) == 0} {
    set group($id) select
  } elseif {($from & $entry_or_age) == 0 && [llength $fanin($id)] > 1} {
    set group($id) rest
  } elseif {($to & $TO_ENTRY) != 0} {
    set group($id) entries
  } elseif {$to == $TO_AGE} {
    set group($id) select
  } else {
    set group($id) rest
  }
}

# HIGHLIGHTS
# The GUI's highlight groups have fixed colours. The legend repeats them.
set legend {
  entries 7 blue    "entry array"
  select  4 red     "age matrix and select"
  alloc   1 yellow  "allocation"
  rest    0 lime    "lanes, broadcasts, issue"
  clock   3 magenta "clock gates"
}
foreach {name highlight colour text} $legend {
  set highlight_of($name) $highlight
  set count($name) 0
}
foreach id [array names group] {
  gui::highlight_inst [$inst_of($id) getName] $highlight_of($group($id))
  incr count($group($id))
}
foreach {name highlight colour text} $legend {
  puts [format "%-8s %6d cells" $name $count($name)]
  if {$count($name) == 0} {
    error "no cells found for $text"
  }
}

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# The legend sits in a margin left of the die.
set margin 40.0
set y [expr {$die_top - 8}]
foreach {name highlight colour text} $legend {
  gui::add_label [expr {$die_left - $margin + 2}] $y $text "left center" $colour 10
  set y [expr {$y - 6}]
}

# PICTURE
# Every layer, net and routing blockage is hidden, which leaves the cells.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Blockages/Routing Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
save_image -area [list [expr {$die_left - $margin}] [expr {$die_bottom - 1}] [expr {$die_right + 1}] [expr {$die_top + 1}]] -resolution 0.16 {*}$options $::env(PICTURE)
