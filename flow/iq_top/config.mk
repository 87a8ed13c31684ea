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
export ADDITIONAL_GDS  = $(TOP_SLICE_GDS)

# CORNERS
# Repairs see setup and hold at SS and FF. The slice enters each corner with
# its own timing view.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FAST)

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

# REGIONS AND SCAN FLOPS
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
# The phase counter keeps counting while the chains shift, the scan enable
# registers decide whether they shift, and a synchronizer's first stage keeps
# its settling time only if nothing else loads it, so these stay plain flops.
# Every scan-enable pin takes the scan enable register's net, which also
# reaches each slice's scan_en.
export SCAN_SKIP_PATTERN  = ^u_test\.(shift_phase|scan_phase|scan_enable)|first_stage
export SCAN_ENABLE_PIN    = u_slice0/scan_en
export SCAN_CHAINS        = 8

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMPS   ?= $(TOP_BUILD)/bumps.toml

# PLACEMENT
# Timing weights the placement, but the buffers of its trial repairs are not
# kept. Kept, they took about 10,000 cells that the slew repair and the setup
# repair behind the clock tree do without (runs/area_recovery.rst).
# Every port has a driver or a load in the constraints, so the placement
# buffers no port. After hold repair on global routes, each port that meets
# no buffer or inverter by then gets one (port_buffers.tcl): 91 of 1,293.
export PLACE_DENSITY     = 0.45
export GPL_KEEP_OVERFLOW = 0
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT   = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL   = $(TOP_FLOW_DIR)/post_resize.tcl

# CLOCK TREE
# Port budgets count from the mean arrival at the registers, so timing is
# repaired only once the constraints are read again behind the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_CTS_SDC            = $(TOP_SDC)
# Hold is repaired to 10 ps beyond the uncertainty, which covers the step from
# estimated to extracted wires. The repair itself runs after global routing in
# hold.tcl (top.mk), and this margin is also the ECO stage's.
export HOLD_SLACK_MARGIN      = 10
# Setup is repaired to 30 ps, about as far as the long hops to slices 3 and 7
# moved between global routes and extraction.
export SETUP_SLACK_MARGIN     = 30

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final.tcl
export SKIP_REPORT_METRICS  = 1
