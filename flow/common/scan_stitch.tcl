# Chains are stitched by location after a first global placement. The die is
# cut into as many horizontal stripes as there are chains, each with an equal
# share of the scan flops (lengths differ by one at most). A chain runs away
# from the pin edge along the lower half of its stripe and back along the upper
# half, so it starts and ends near its pins.
set block [ord::get_db_block]
set database [ord::get_db]
set chains $::env(SCAN_CHAINS)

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
if {$count < $chains} { error "only $count scan flops for $chains chains" }
set flops [lsort -integer -index 2 $flops]

# CHAIN ORDER
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set away [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2 ? "-decreasing" : "-increasing"}]
set back_sort [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set outward [lsort -integer $away -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set back [lsort -integer $back_sort -index 1 [lrange $stripe $middle end]]
    lappend orders [concat $outward $back]
}

# STITCH
# Chain j runs from scan_in[j] to scan_out[j]. The RTL ties the scan outputs
# low, so the tie is removed and a buffer drives each output from the last QN.
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry [lindex $orders $chain] {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The tie and its port buffers go once nothing else reads them.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        while {$driver ne ""} {
            set master_name [[$driver getMaster] getName]
            if {![string match BUF* $master_name] && ![string match TIE* $master_name]} {
                error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
            }
            set feed [expr {[string match BUF* $master_name] ? [[$driver findITerm A] getNet] : "NULL"}]
            odb::dbInst_destroy $driver
            set driver ""
            if {$feed ne "NULL" && [llength [$feed getITerms]] == 1} {
                set driver [[lindex [$feed getITerms] 0] getInst]
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lappend lengths [llength [lindex $orders $chain]]
}
global_connect
puts "Scan chains: $chains stitched, lengths $lengths"
