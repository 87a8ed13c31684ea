set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# FIRST PLACEMENT
log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 921 "only $count scan flops for $chains chains" }
set flops [lsort -integer -decreasing -index 2 $flops]

# SEGMENT ORDER
# The flops are cut from north to south into eight stripes of equal count, and
# each stripe is walked in rows 5.4 um high that alternate from west to east
# and back, so a step between flops stays short.
set row_height [expr {round(5.4 * $dbu)}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set top [lindex $stripe 0 2]
    set keyed {}
    foreach entry $stripe {
        lassign $entry inst x y
        set row [expr {($top - $y) / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend orders [lmap entry $keyed {lindex $entry 2}]
}

# CHAIN ENDS
# Each segment starts and ends on a flop clocked straight from the core
# clock's mux. The scan ports and the slice are timed on the core clock in
# functional mode, so a fabric flop at either end would put a clock crossing
# into the chain, and a flop behind a clock gate would sit off the mean
# arrival that the port budgets count from.
proc on_core_tree {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    return [string match *u_clock_mux_core* [[$driver getInst] getName]]
}

set ordered {}
foreach order $orders {
    foreach end {first last} {
        set core_flops [lmap inst $order {expr {[on_core_tree $inst] ? $inst : [continue]}}]
        if {$core_flops eq ""} { utl::error FLW 925 "a segment has no flop on the core clock's tree" }
        set pick [expr {$end eq "first" ? [lindex $core_flops 0] : [lindex $core_flops end]}]
        set index [lsearch -exact $order $pick]
        set order [lreplace $order $index $index]
        set order [expr {$end eq "first" ? [linsert $order 0 $pick] : [linsert $order end $pick]}]
    }
    lappend ordered $order
}
set orders $ordered

# STITCH
# Segment j runs from scan_in[j] into scan_in[j] of u_slice0, which the RTL
# connects straight to the port.
set slice [$block findInst u_slice0]
if {$slice eq "NULL"} { utl::error FLW 922 "no instance u_slice0" }
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set slice_input [$slice findITerm "scan_in\[$chain\]"]
    if {[$slice_input getNet] ne $port_net} {
        utl::error FLW 923 "scan_in\[$chain\] does not reach u_slice0 directly"
    }
    $slice_input disconnect

    set previous $port_net
    foreach inst [lindex $orders $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $slice_input connect $previous
    lappend lengths [llength [lindex $orders $chain]]
}
utl::info FLW 924 "top scan segments stitched, lengths $lengths"
