# LAYOUT TOOL SETTINGS
source $::env(LAYOUT_SETTINGS)

source $::env(SLICE_FLOW_DIR)/bands.tcl

# M6 BANDS
# Routing blockages over the full width keep the slice's own wiring out of the
# bands, which the top routes across the slice.
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set bands [m6_bands]
foreach band $bands {
    odb::dbObstruction_create $block $m6 [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]
}
puts "M6 bands: [llength $bands] blocked"

# SCAN FLOPS
source $::env(FLOW_COMMON_DIR)/scan_replace.tcl
