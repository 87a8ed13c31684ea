# Every plain flop becomes its scan twin of the same drive and threshold. The
# twins keep the flop's name, D, CLK and QN. SE goes to the scan enable net,
# and SI is tied to the flop's own QN until the chains are stitched after the
# first placement. ASAP7's scan flops have QN only, as the plain ones do, so
# each stage of a chain inverts.
set block [ord::get_db_block]
set database [ord::get_db]

# The scan enable net is the scan_en port's, or the net on the pin named by
# SCAN_ENABLE_PIN (INSTANCE/PIN) where the design drives its own.
if {[info exists ::env(SCAN_ENABLE_PIN)]} {
    lassign [split $::env(SCAN_ENABLE_PIN) /] enable_inst enable_pin
    set enable_net [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
    set enable_net [[$block findBTerm scan_en] getNet]
}
set skip_pattern [expr {[info exists ::env(SCAN_SKIP_PATTERN)] ? $::env(SCAN_SKIP_PATTERN) : "^$"}]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} continue
    set name [$inst getName]
    if {[regexp $skip_pattern $name]} {
        incr skipped
        continue
    }
    set twin [$database findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for $master_name ($name)" }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Scan flops: $swapped swapped, $skipped left plain, scan enable net [$enable_net getName]"
