proc wanted {name} { expr {[info exists ::env($name)] && $::env($name) ne ""} }

# DESIGN
# One corner a session: with several loaded, the model would get the slow
# corner's clock-to-output at every corner.
read_db $::env(TOP_VIEW_DB)
foreach library $::env(TOP_VIEW_LIBERTY) { read_liberty $library }
read_spef $::env(TOP_VIEW_SPEF)

source [file join [file dirname [info script]] model_constraints.tcl]

# TIMING MODEL
write_timing_model -library_name iq_top_$::env(TOP_VIEW_CORNER) $::env(TOP_VIEW_LIB)
puts "Timing model: $::env(TOP_VIEW_LIB)"

# ABSTRACT
# Every layer that the top uses is blocked over the die. The writer's stamp is
# dropped, as in the slice's abstract.
if {[wanted TOP_VIEW_LEF]} {
    set draft $::env(TOP_VIEW_LEF).draft
    write_abstract_lef -bloat_occupied_layers $draft
    set channel [open $draft]
    set text [read $channel]
    close $channel
    regsub {^# generated-by:[^\n]*\n} $text {} text
    set channel [open $::env(TOP_VIEW_LEF) w]
    puts -nonewline $channel $text
    close $channel
    file delete $draft
    puts "Abstract: $::env(TOP_VIEW_LEF)"
}
