# M6 bands kept free for the top's broadcast and cancel buses. Each period of
# M6 tracks, counted from the die's lower edge, has its middle third in a band,
# so bands line up in every slice of a column and in the mirrored copies. The
# slice's M6 straps sit on the period boundaries, between the bands.
proc m6_bands {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M6]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set period $::env(SLICE_BAND_PERIOD_TRACKS)
    set width [expr {$period / 3}]
    set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
    set bands {}
    for {set first $width} {$first + $width <= [llength $tracks]} {incr first $period} {
        set low [expr {[lindex $tracks $first] - $half_pitch}]
        set high [expr {[lindex $tracks [expr {$first + $width - 1}]] + $half_pitch}]
        lappend bands [list $low $high]
    }
    return $bands
}

# Centres of the M6 strap pairs, one on each period boundary inside the core.
proc m6_strap_centres {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M6]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set core [$block getCoreArea]
    set centres {}
    for {set index 0} {$index < [llength $tracks]} {incr index $::env(SLICE_BAND_PERIOD_TRACKS)} {
        set y [lindex $tracks $index]
        if {$y > [$core yMin] && $y < [$core yMax]} { lappend centres $y }
    }
    return $centres
}

proc in_band {y bands} {
    foreach band $bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} { return 1 }
    }
    return 0
}
