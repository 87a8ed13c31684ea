source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where M5, which carries the
# tree's trunks, has 19.
set_wire_rc -clock -layer M5
