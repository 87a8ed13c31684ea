# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 exist only in the spine, channels and edge strips. M7 to M9
# run over the slices as well.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -offset 2.7

# The top's vertical signals cross the slices on M7, so its straps take a tenth
# of the tracks. M8 and M9 carry power alone.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.4 -offset 1.08

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default cut arrays break the deck's V6 and V8 spacing. These pitches do not.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# M7 straps drop onto the slices' M6 supply pins. The halo keeps the spine's M5
# and M6 straps 2.16 um clear of a slice's pin edge, where its M6 pins are reached.
define_pdn_grid -macro -cells iq_slice -name slice -voltage_domains CORE \
  -grid_over_boundary -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
