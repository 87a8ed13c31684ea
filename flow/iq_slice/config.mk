export DESIGN_NAME = iq_slice
export DESIGN_NICKNAME = iq_slice
export PLATFORM = asap7

# SYNTHESIS
# Synthesis runs ahead of the flow and leaves 1_2_yosys.v and 1_2_yosys.sdc.
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/iq_slice_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# FLOORPLAN
include $(SLICE_OUTLINE_MK)
export SLICE_FLOW_DIR = $(PROJECT_ROOT)/flow/iq_slice
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl
export SLICE_BAND_PERIOD_TRACKS = 168

# POWER GRID
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
# As at the top, the trial repairs of the timed placement are not kept. The
# cells are packed to 70% where the entries meet, so the wake and select nets
# stay short. At 60% the repairs spent about 870 more cells on them, and at
# 80% about 520 more, on routes that crowd (runs/area_recovery.rst).
export PLACE_DENSITY = 0.70
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/check_place.tcl

# CORNERS
# Placement was closed at the slow corner alone. From the clock tree on, the
# make targets set SLICE_CORNERS to slow and fast, so both are repaired.
export CORNERS = $(SLICE_CORNERS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/rc.tcl

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SLICE_SDC_FILE = $(PROJECT_ROOT)/constraints/iq_slice_func.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
