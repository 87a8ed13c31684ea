set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_DEF)

# The supply straps would cover the cells and the signal wires, so they are
# taken out of this copy only.
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

save_image -resolution 0.25 -display_option {{Layers/M1} false} $::env(TOP_IMAGE)
