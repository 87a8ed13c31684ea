source $::env(SLICE_FLOW_DIR)/bands.tcl

# PIN ORDER
# Every port sits on the east edge, in the order of the data flow from north to
# south. The west column of the top places the slice as drawn and the east
# column mirrors it, so this edge faces the spine in both. Buses that carry
# lanes or slices are laid out lane by lane, so each lane's fields stay together.
set groups {
    dsp_   {valid 1 class 3 dst_valid 1 dst 9 lat 4 src0 9 src1 9 src0_ready 1 src1_ready 1 payload 32}
    bc_in_ {valid 1 tag 9 lat 4 vec 18}
    bc_out_ {valid 1 tag 9 lat 4 vec 18}
    done_in_ {valid 1 tag 9}
    done_out_ {valid 1 dst_valid 1 tag 9}
    ver_   {hit 9 miss 9 miss_id 3 filled 1}
    fill_  {valid 1 id 3}
    iss_   {valid 1 class 3 dst_valid 1 dst 9 src0 9 src1 9 payload 32 vec 18 slot 4}
    occ_   {used 6 poison 6}
    cfg_   {load_port 1}
    scan_  {en 1 in 1 out 1}
    {}     {clk 1 rst_n 1}
}

set block [ord::get_db_block]
set keyed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^([a-z0-9_]+?)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "pin $name has no place in the pin order"
    }
    if {$bit eq ""} { set bit 0 }
    set key {}
    set rank 0
    foreach {prefix fields} $groups {
        set field_rank 0
        foreach {field width} $fields {
            if {$base eq "$prefix$field"} {
                set key [list $rank [expr {$bit / $width}] $field_rank [expr {$bit % $width}]]
            }
            incr field_rank
        }
        incr rank
    }
    if {$key eq ""} { error "pin $name has no place in the pin order" }
    lappend keyed [list $key $name]
}
set ordered {}
foreach entry [lsort -dictionary -index 0 $keyed] { lappend ordered [lindex $entry 1] }

# PLACEMENT
# Pins are spread evenly along the edge and alternate between M4 and M6. M6 is
# taken only outside the reserved bands.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round(1.0 * $dbu)}]
set top [expr {[$die yMax] - $margin}]
set span [expr {[$die dy] - 2 * $margin}]
set count [llength $ordered]
set bands [m6_bands]
set east [expr {[$die xMax] / double($dbu)}]

# The band's blockage also takes the spacing of the M6 track next to it, which
# leaves a pin there without access, so M6 pins keep a track clear of the band.
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set m6_pitch [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
set keep_out [lmap band $bands { list [expr {[lindex $band 0] - $m6_pitch}] [expr {[lindex $band 1] + $m6_pitch}] }]

set index 0
foreach name $ordered {
    set y [expr {round($top - ($index + 0.5) * $span / $count)}]
    set layer M4
    if {$index % 2 && ![in_band $y $keep_out]} { set layer M6 }
    place_pin -pin_name $name -layer $layer -location [list $east [expr {$y / double($dbu)}]] -force_to_die_boundary
    incr index
}
puts "Placed $count pins on the east edge"
