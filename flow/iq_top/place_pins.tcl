source $::env(TOP_FLOW_DIR)/pins.tcl

# Same layers as IO_PLACER_H and IO_PLACER_V, which this stage does not see.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
