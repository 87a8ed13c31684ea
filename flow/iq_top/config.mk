export DESIGN_NAME     = iq_top
export DESIGN_NICKNAME = iq_top
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_BUILD)/constraints.sdc
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# SLICE VIEWS
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB)

# FLOORPLAN
include $(TOP_BUILD)/floorplan.mk
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/place_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Rows stop 2.16 um short of a slice's pin edge, so its pins keep room for
# their wires, and 1.08 um short of its other edges.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 2.16 1.08

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMPS   ?= $(TOP_BUILD)/bumps.toml

# PLACEMENT
export PLACE_DENSITY    = 0.45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT  = 100
