source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SLICE_FLOW_DIR)/bands.tcl

proc wanted {name} { expr {[info exists ::env($name)] && $::env($name) ne ""} }

# DESIGN
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed slice is extracted in the corner's session, and its SPEF is a view.
# A placed one has neither wires nor a tree.
set routed [wanted SLICE_VIEW_ROUTED]
if {$routed && [wanted SLICE_VIEW_SPEF]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SLICE_VIEW_SPEF)
    read_spef $::env(SLICE_VIEW_SPEF)
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

# CONSTRAINTS
# The timing model leaves out the port drivers and the derates.
# write_timing_model would count the driving cell into every arc, and the top
# derates the slice's arcs itself. scan_en stays free so that the scan arcs are
# in the model. The mode's SDC view is written from the constraints as they
# stand.
set ::clock_tree_built $routed
if {[wanted SLICE_VIEW_SDC]} {
    read_sdc $::env(SLICE_SDC_FILE)
} else {
    set skipped {set_driving_cell set_timing_derate}
    foreach command $skipped {
        rename $command sdc_$command
        proc $command {args} {}
    }
    set ::env(SCAN_EN_FREE) 1
    read_sdc $::env(SLICE_SDC_FILE)
    foreach command $skipped {
        rename $command {}
        rename sdc_$command $command
    }
}

if {$routed} { set_propagated_clock [all_clocks] }

if {[wanted SLICE_VIEW_SDC]} {
    write_sdc -no_timestamp $::env(SLICE_VIEW_SDC)
    puts "Constraints: $::env(SLICE_VIEW_SDC)"
}

# TIMING MODEL
# The model counts its arcs from the clock pin, so source latency is left out.
if {[wanted SLICE_VIEW_LIB]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name iq_slice_$::env(SLICE_VIEW_CORNER) $::env(SLICE_VIEW_LIB)
    puts "Timing model: $::env(SLICE_VIEW_LIB)"
}

# ABSTRACT
# Every layer that the slice uses is blocked over the die, but for the M6
# bands, which the top routes across the slice. The writer's stamp is dropped,
# since the LEF is also kept under views.
if {[wanted SLICE_VIEW_LEF]} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
    set draft $::env(SLICE_VIEW_LEF).draft
    write_abstract_lef -bloat_occupied_layers $draft

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [format %.3f [expr {[$die xMax] / double($dbu)}]]
    set height [format %.3f [expr {[$die yMax] / double($dbu)}]]
    set rects {}
    set low [$die yMin]
    foreach band [m6_bands] {
        lappend rects [format "     RECT  0 %.3f %s %.3f ;" [expr {$low / double($dbu)}] $width [expr {[lindex $band 0] / double($dbu)}]]
        set low [lindex $band 1]
    }
    lappend rects [format "     RECT  0 %.3f %s %s ;" [expr {$low / double($dbu)}] $width $height]

    set channel [open $draft]
    set text [read $channel]
    close $channel
    set full_m6 {    LAYER M6 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;\n}
    if {![regexp $full_m6 $text]} { error "the draft abstract has no full M6 obstruction" }
    regsub $full_m6 $text "    LAYER M6 ;\n[join $rects \n]\n" text
    regsub {^# generated-by:[^\n]*\n} $text {} text
    set channel [open $::env(SLICE_VIEW_LEF) w]
    puts -nonewline $channel $text
    close $channel
    file delete $draft
    puts "Abstract: $::env(SLICE_VIEW_LEF), [llength [m6_bands]] M6 bands open"
}
