source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_SETTINGS)

set step $::env(ECO_STEP)
set out $::env(ECO_DIR)
file mkdir $out
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]

# DESIGN
# Each corner reads its own Liberty, the slices' timing views included at the
# top. The routed wires are extracted once a session and written as SPEF, so
# that the timer reads them for each corner it holds.
proc load_routed {db corners spef} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $db
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    if {[file exists $spef]} {
        foreach corner $corners {
            log_cmd read_spef -corner $corner $spef
        }
    } else {
        extract_routed $spef $corners
    }
}

proc extract_routed {spef corners} {
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $corners {
        log_cmd read_spef -corner $corner $spef
    }
}

proc read_view {view} {
    set ::clock_tree_built 1
    read_sdc [view_constraints $view]
    set_propagated_clock [all_clocks]
}

# Endpoints under a margin, counted from the end report
proc endpoints_under {side corner margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1 -format end
    }
    regexp -all -line {\((MET|VIOLATED)\)\s*$} $text
}

proc slack {side corner} { format %.1f [worst_slack -$side -corner $corner] }
proc negative {side corner} { format %.1f [total_negative_slack -$side -corner $corner] }

# Misses in the loaded view: setup at the slow corner, hold at every corner,
# and every limit.
proc misses {corners setup hold} {
    set found {}
    if {"slow" in $corners && [worst_slack -max -corner slow] < $setup} { lappend found setup }
    foreach corner $corners {
        if {[worst_slack -min -corner $corner] < $hold && "hold" ni $found} { lappend found hold }
    }
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
        lappend found limits
    }
    return $found
}

# MEASURE
# One corner and one mode a session. Both modes of a corner share the SPEF
# that the first of them extracts.
if {$step eq "measure"} {
    set corner $::env(ECO_CORNER)
    set mode $::env(ECO_MODE)
    set tag $::env(ECO_TAG)
    load_routed $::env(ECO_DB) $corner $out/${tag}_$corner.spef
    read_view $mode

    set figures [open $out/${tag}_${mode}_$corner.txt w]
    if {$corner eq "slow"} {
        puts $figures "setup_worst [slack max $corner]"
        puts $figures "setup_total [negative max $corner]"
        puts $figures "setup_under [endpoints_under max $corner $setup_margin]"
    }
    puts $figures "hold_worst [slack min $corner]"
    puts $figures "hold_total [negative min $corner]"
    puts $figures "hold_under [endpoints_under min $corner $hold_margin]"
    puts $figures "slew_violations [sta::max_slew_violation_count]"
    puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
    puts $figures "fanout_violations [sta::max_fanout_violation_count]"
    close $figures

    set paths $out/${tag}_${mode}_${corner}_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
    if {$corner eq "slow"} {
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $paths
    exit
}

# REPAIR
# Both corners in one session, so that hold buffers are weighed against setup
# at the slow corner. The figures that count come from the measuring sessions.
# A round repairs, routes the touched nets and extracts again. Wires of new
# nets come out a little longer than estimated, so a round that leaves ends
# under a margin is followed by another, up to ECO_ROUNDS.

proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}

proc repair_round {round found changes} {
    set block [ord::get_db_block]

    # Cells and connections before the repair
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [net_pins $net]
    }

    # Sizing first, then buffers. ECO_SETUP_ARGS and ECO_HOLD_ARGS carry the
    # layout tool's own options that keep a repair to the ends that miss.
    log_cmd global_route -start_incremental
    if {"limits" in $found} {
        log_cmd repair_design
    }
    if {"setup" in $found} {
        log_cmd repair_timing -setup -setup_margin $::setup_target -sequence "sizeup,swap,vt_swap" -verbose
        if {[worst_slack -max -corner slow] < $::setup_target} {
            log_cmd repair_timing -setup -setup_margin $::setup_target -skip_gate_cloning -verbose \
                {*}[env_var_or_empty ECO_SETUP_ARGS]
        }
    }
    if {"hold" in $found} {
        log_cmd repair_timing -hold -hold_margin $::hold_target -setup_margin $::setup_target -verbose \
            {*}[env_var_or_empty ECO_HOLD_ARGS]
    }

    # Only new and resized cells are legalized. The rest stay locked where
    # they are, so that their wires stand.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Changed cells and the nets that must be wired again
    set touched [dict create]
    set counts [dict create added 0 resized 0 moved 0 removed 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells_before $name]} {
            puts $changes "$round added    $name $master"
            dict incr counts added
        } else {
            lassign [dict get $cells_before $name] master_before location orient
            if {$master_before ne $master} {
                puts $changes "$round resized  $name $master_before -> $master"
                dict incr counts resized
            } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                puts $changes "$round moved    $name $master"
                dict incr counts moved
            } else {
                continue
            }
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    set names_now [dict create]
    foreach inst [$block getInsts] { dict set names_now [$inst getName] 1 }
    dict for {name cell} $cells_before {
        if {![dict exists $names_now $name]} {
            puts $changes "$round removed  $name [lindex $cell 0]"
            dict incr counts removed
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    puts "Round $round: [join [lmap {kind count} $counts { list $kind $count }] {, }]; nets to wire again: [dict size $touched]"

    # ROUTING
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    log_cmd global_route -end_incremental
    if {![dict size $touched]} { return 0 }

    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    set drc $::out/drc_$::env(ECO_VIEW)_$round.rpt
    file delete $drc
    log_cmd detailed_route -output_drc $drc -verbose 1 {*}$route_args
    set violations 0
    if {[file exists $drc]} {
        set channel [open $drc]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "Round $round: router violations $violations"
    if {$violations > 0} { error "the ECO's detailed routing left $violations violations, see $drc" }
    return 1
}

if {$step eq "repair"} {
    # Kinds of repair that the measured figures ask for
    set misses_before {}
    set needed {}
    foreach file [glob $out/before_*.txt] {
        if {[regexp {_paths\.txt$} $file]} continue
        set channel [open $file]
        foreach {name value} [read $channel] {
            if {![regexp {^(setup|hold|.*)_(under|violations)$} $name -> kind] || $value == 0} continue
            lappend misses_before "[file rootname [file tail $file]] $name $value"
            lappend needed [expr {$kind in {setup hold} ? $kind : "limits"}]
        }
        close $channel
    }
    if {![llength $misses_before]} {
        puts "Nothing to repair: every figure before the ECO is within its margin."
        exit
    }
    puts "Figures before the ECO that need repair:\n  [join $misses_before "\n  "]"

    set view $::env(ECO_VIEW)
    set corners {slow fast}
    load_routed $::env(ECO_DB) $corners $out/repair_$view.spef
    read_view $view
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(FASTROUTE_TCL)
    if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
        set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }

    # The port budgets count from a register that the constraints pick anew
    # for the corners loaded, so with two corners the ports' slack reads up
    # to about 2 ps off the sessions of one corner. The repair aims that far
    # past each margin.
    set aim 2
    set setup_target [expr {$setup_margin + $aim}]
    set hold_target [expr {$hold_margin + $aim}]
    set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 3}]
    set changes [open $out/changes_$view.txt w]
    set changed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The aim applies to the kinds that the figures ask for. Others are
        # repaired only where they miss the margin itself.
        set short [misses $corners $setup_margin $hold_margin]
        set found {}
        foreach kind [misses $corners $setup_target $hold_target] {
            if {$kind in $needed || $kind in $short} { lappend found $kind }
        }
        puts "Round $round in view $view, misses: [expr {[llength $found] ? [join $found {, }] : {none}}]"
        if {![llength $found]} break
        if {$round == 1} { log_cmd remove_fillers }
        if {![repair_round $round $found $changes]} break
        set changed 1
        extract_routed $out/repair_$view.spef $corners
    }
    close $changes
    if {!$changed} {
        puts "The repair changed no cell."
        exit
    }
    foreach corner $corners {
        puts "View $view after the repair, $corner: setup [slack max $corner], hold [slack min $corner]"
    }

    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    # OUTPUTS
    # The database keeps its routing obstructions. The DEF, as the flow's
    # final one, is written without them.
    set stem $::env(ECO_OUTPUT)
    log_cmd write_db $stem.odb
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    log_cmd write_def $stem.def
    log_cmd write_verilog $stem.v -remove_cells [find_physical_only_masters]
    exit
}

# CHECK
# The written database alone: no rule violation and no signal net without
# wires.
if {$step eq "check"} {
    read_db $::env(ECO_DB)
    set report $out/drc_check.rpt
    drt::check_drc -output_file $report
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    puts "Check of [file tail $::env(ECO_DB)]: $violations rule violations, [llength $unrouted] nets without wires"
    if {[llength $unrouted]} { puts "  [join [lrange $unrouted 0 19] "\n  "]" }
    if {$violations || [llength $unrouted]} { error "[file tail $::env(ECO_DB)] fails its check, see $report" }
    exit
}

# SUMMARY
# Figures before and after in both modes, the cells changed, and the stamp
# that names the database for the steps that follow.
if {$step eq "summary"} {
    proc figures {file} {
        if {![file exists $file]} { return {} }
        set channel [open $file]
        set text [read $channel]
        close $channel
        return [string map {\n " "} $text]
    }
    proc under {figures} {
        set total 0
        dict for {name value} $figures {
            if {[regexp {_(under|violations)$} $name]} { incr total $value }
        }
        return $total
    }

    set stem $::env(ECO_OUTPUT)
    set changed [file exists $stem.odb]
    set rows {}
    set before_misses 0
    set after_misses 0
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set before [figures $out/before_${mode}_$corner.txt]
            set after [figures $out/after_${mode}_$corner.txt]
            incr before_misses [under $before]
            incr after_misses [under $after]
            foreach check {setup hold} {
                if {![dict exists $before ${check}_worst]} continue
                set row [list $mode $corner $check]
                foreach figures_of [list $before $after] {
                    foreach field {worst total under} {
                        lappend row [expr {[dict exists $figures_of ${check}_$field] ? [dict get $figures_of ${check}_$field] : "-"}]
                    }
                }
                lappend rows $row
            }
            set row [list $mode $corner "slew/cap/fo"]
            foreach figures_of [list $before $after] {
                if {[dict size $figures_of]} {
                    lappend row "" "" [join [lmap name {slew capacitance fanout} { dict get $figures_of ${name}_violations }] /]
                } else {
                    lappend row "" "" -
                }
            }
            lappend rows $row
        }
    }

    if {$changed && !$after_misses} {
        set verdict "repaired, written as [file tail $stem], which takes the place of 6_final"
    } elseif {$changed} {
        set verdict "repaired in part ($after_misses misses left), written as [file tail $stem], which takes the place of 6_final"
    } elseif {!$before_misses} {
        set verdict "nothing to repair, the flow goes on from 6_final.odb as it is"
    } else {
        set verdict "the repair changed nothing ($before_misses misses left), the flow goes on from 6_final.odb"
    }
    set line "%-6s %-5s %-12s %8s %8s %6s   %8s %8s %6s"
    set report [open $out/eco.txt w]
    puts $report "ECO of $::env(DESIGN_NAME): $verdict"
    puts $report "Margins: setup $setup_margin ps, hold $hold_margin ps. Slack in ps; under: ends below the margin, or limit violations."
    puts $report ""
    puts $report [format "%-26s %-24s   %-24s" "" before after]
    puts $report [format $line mode corner check worst TNS under worst TNS under]
    foreach row $rows { puts $report [format $line {*}$row] }
    foreach changes [lsort [glob -nocomplain $out/changes_*.txt]] {
        set channel [open $changes]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {![llength $lines]} continue
        puts $report ""
        puts $report "Cells changed in view [string range [file rootname [file tail $changes]] 8 end] (list in [file tail $changes]):"
        foreach round [lsort -unique -integer [lmap line $lines { lindex $line 0 }]] {
            set row {}
            foreach kind {added resized moved removed} {
                lappend row "$kind [llength [lsearch -all $lines "$round $kind *"]]"
            }
            puts $report "  round $round: [join $row {, }]"
        }
    }
    close $report

    set stamp [open $::env(ECO_STAMP) w]
    puts $stamp [expr {$changed ? [file tail $stem] : "6_final"}]
    close $stamp
    exit
}

error "unknown ECO step $step"
