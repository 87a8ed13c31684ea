source $::env(SLICE_FLOW_DIR)/bands.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6 straps,
# where the top's M7 straps land. Each M6 pair is centred on a boundary between
# band periods, clear of the reserved bands.
set strap_width 0.288
set strap_spacing 0.096
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set m6_tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set period [expr {([lindex $m6_tracks $::env(SLICE_BAND_PERIOD_TRACKS)] - [lindex $m6_tracks 0]) / double($dbu)}]
set first_centre [expr {[lindex [m6_strap_centres] 0] / double($dbu)}]
set m6_offset [expr {$first_centre - [$core yMin] / double($dbu) - $strap_width - $strap_spacing / 2}]

define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width $strap_width -spacing $strap_spacing -pitch $period -offset $m6_offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
