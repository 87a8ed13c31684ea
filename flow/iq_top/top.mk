TOP_FLOW_DIR := $(ROOT)/flow/iq_top
TOP_BUILD    := $(BUILD)/flow_top
TOP_THREADS  := 6

# INPUTS
TOP_SLICE_RESULTS ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base
TOP_SLICE_LEF     ?= $(TOP_SLICE_RESULTS)/iq_slice.lef
TOP_SLICE_LIB     ?= $(TOP_SLICE_RESULTS)/iq_slice_typ.lib
TOP_NETLIST       ?= $(TOP_BUILD)/synth/iq_top.v
TOP_SDC           ?= $(ROOT)/constraints/iq_top_func.sdc
TOP_SHIFT_SDC     ?= $(ROOT)/constraints/iq_top_shift.sdc
TOP_RTL           := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f 2>/dev/null))

# The slice's corner views and its GDS come later than its abstract. Until
# they exist, both corners take the typical view and the GDS holds no slice.
TOP_SLICE_LIB_SLOW ?= $(firstword $(wildcard $(TOP_SLICE_RESULTS)/iq_slice_slow.lib $(TOP_SLICE_RESULTS)/iq_slice_ss.lib) $(TOP_SLICE_LIB))
TOP_SLICE_LIB_FAST ?= $(firstword $(wildcard $(TOP_SLICE_RESULTS)/iq_slice_fast.lib $(TOP_SLICE_RESULTS)/iq_slice_ff.lib) $(TOP_SLICE_LIB))
TOP_SLICE_GDS      ?= $(firstword $(wildcard $(TOP_SLICE_RESULTS)/iq_slice.gds $(TOP_SLICE_RESULTS)/6_final.gds))

TOP_RESULTS := $(TOP_BUILD)/results/asap7/iq_top/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/iq_top/base

# Platform list, plus flops without a scan twin or outside RVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

TOP_ORFS = $(FLOW) -C $(TOP_BUILD) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_SDC) TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
  TOP_SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) TOP_SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
  TOP_SLICE_GDS=$(TOP_SLICE_GDS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# A stage's database written out as DEF, for the picture and the checks
top_def = $(TOP_ORFS) ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(TOP_RESULTS)/$(1).def \
  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def run

.PHONY: top top-synth top-floorplan top-bumps top-place top-cts top-grt top-route top-final top-gds \
  top-image top-image-routed top-ir top-report-grt

# The whole top, stage by stage
top:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-place
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-cts
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-grt
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-route
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-final
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-gds

# SYNTHESIS
top-synth: $(TOP_NETLIST)

# The slice's list comes first for the package, the clock gate and the slice's
# own ports.
$(TOP_BUILD)/synth/iq_top.v: $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_BUILD)/synth
	cat $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f > $(TOP_BUILD)/synth/files.f
	NUM_CORES=$(TOP_THREADS) $(SYNTH_CMD) $(SYNTH_SCRIPT) iq_top $(TOP_BUILD)/synth/files.f \
	  $(TOP_SDC) $(TOP_BUILD)/synth iq_slice 2>&1 | tee $(TOP_BUILD)/synth/synth.log
	test -s $@

# FLOORPLAN
# The flow copies its constraints file away from the files that it sources, so
# it gets one line that sources them where they stand.
$(TOP_BUILD)/constraints.sdc: $(TOP_SDC)
	@mkdir -p $(TOP_BUILD)
	echo "source $(TOP_SDC)" > $@

$(TOP_BUILD)/floorplan.mk: $(TOP_SLICE_LEF) $(TOP_FLOW_DIR)/floorplan.py
	@mkdir -p $(TOP_BUILD)
	python3 $(TOP_FLOW_DIR)/floorplan.py --lef $(TOP_SLICE_LEF) --out $@

top-floorplan: $(TOP_BUILD)/floorplan.mk $(TOP_BUILD)/constraints.sdc $(TOP_NETLIST) $(TOP_SLICE_LIB)
	$(TOP_ORFS) floorplan
	$(call top_def,2_floorplan)
	@test -s $(TOP_BUILD)/bumps.toml

# The sign-off configuration takes the bumps as its supply sources. The list
# is generated with the grid and committed beside the configuration.
top-bumps: | $(TOP_BUILD)/bumps.toml
	cp $(TOP_BUILD)/bumps.toml $(ROOT)/signoff/iq_top_bumps.toml

# PLACEMENT
# Without -o on the synthesis results the flow would redo every stage.
top-place: top-floorplan
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(call top_def,3_place)
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=3_place_report run

# CLOCK TREE
# The tree, then the balancing and the setup repair in its hook. Each later
# stage starts from the saved database of the one before, so a stage can be
# run again alone.
top-cts: | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) TOP_CTS_SDC=$(TOP_SDC) do-4_1_cts
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb

# ROUTING
# The flow's repair on global routes fixes setup only (its hold margin is set
# out of reach). Hold is repaired after it on the same global routes, once
# with the functional constraints and once with the shift constraints, each
# to 10 ps, which covers the step to extracted wires. Both modes are then
# reported, the shift mode from its own constraints. The largest hold buffer
# alone, with no plain buffer or inverter (HOLD_STAGE_ALONE), took 27% fewer
# cells and 18% less area than with plain buffers on the same global routes.
# The shift session also reads a bound that keeps it within the functional
# mode's setup (shift_hold_guard.sdc). Last, each port that meets no buffer
# gets one, and the scan enable and mode trees are repaired again
# (port_buffers.tcl).
TOP_HOLD_CELLS ?= HB4xp67_ASAP7_75t_R
# Empty: inputs that meet only buffers get none at the pin (the 1.1 layout).
# A length in um buffers each input whose pin is farther than that from what
# it meets (port_buffers.tcl; trial t25 set 10).
TOP_PORT_BUFFER_REACH_UM ?=
TOP_HOLD = $(TOP_ORFS) HOLD_STAGE_PARASITICS=global_routing HOLD_STAGE_MARGIN=10 HOLD_STAGE_CELLS='$(TOP_HOLD_CELLS)' \
  HOLD_STAGE_ALONE=1 HOLD_STAGE_PRELOAD=$(TOP_FLOW_DIR)/port_reference.tcl HOLD_STAGE_REREAD=1 \
  RUN_SCRIPT=$(ROOT)/flow/common/hold.tcl

top-grt: | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) HOLD_SLACK_MARGIN=-100000 do-5_1_grt
	echo "source $(TOP_SHIFT_SDC)" > $(TOP_RESULTS)/5_1_shift.sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_setup.odb
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/5_1_func_hold.sdc
	$(TOP_HOLD) HOLD_STAGE_INPUT=5_1_grt_setup.odb HOLD_STAGE_SDC=5_1_func_hold.sdc \
	  HOLD_STAGE_OUTPUT=5_1_grt_func.odb RUN_LOG_NAME_STEM=5_1_func_hold run
	( echo "source $(TOP_SHIFT_SDC)"; echo "source $(TOP_FLOW_DIR)/shift_hold_guard.sdc" ) > $(TOP_RESULTS)/5_1_shift_hold.sdc
	$(TOP_HOLD) HOLD_STAGE_INPUT=5_1_grt_func.odb HOLD_STAGE_SDC=5_1_shift_hold.sdc \
	  HOLD_STAGE_OUTPUT=5_1_grt_hold.odb RUN_LOG_NAME_STEM=5_1_shift_hold run
	$(TOP_ORFS) PORT_BUFFER_INPUT=5_1_grt_hold.odb PORT_BUFFER_SDC=5_1_grt.sdc PORT_BUFFER_OUTPUT=5_1_grt.odb \
	  PORT_BUFFER_REACH_UM='$(TOP_PORT_BUFFER_REACH_UM)' \
	  RUN_SCRIPT=$(TOP_FLOW_DIR)/port_buffers.tcl RUN_LOG_NAME_STEM=5_1_port_buffers run
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-report-grt

top-report-grt: | $(TOP_RESULTS)/5_1_grt.odb
	echo "source $(TOP_SHIFT_SDC)" > $(TOP_RESULTS)/5_1_shift.sdc
	$(TOP_ORFS) TOP_REPORT_ODB=5_1_grt.odb TOP_REPORT_SDC=5_1_grt.sdc RUN_SCRIPT=$(TOP_FLOW_DIR)/report_grt.tcl RUN_LOG_NAME_STEM=5_1_grt_func run
	$(TOP_ORFS) TOP_REPORT_ODB=5_1_grt.odb TOP_REPORT_SDC=5_1_shift.sdc RUN_SCRIPT=$(TOP_FLOW_DIR)/report_grt.tcl RUN_LOG_NAME_STEM=5_1_grt_shift run

top-route: | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
# The ECO stage (flow/eco.mk) repairs what the extracted layout still misses.
top-final: | $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-eco

# The slices' own layout is merged into the top's GDS.
top-gds: | $(TOP_RESULTS)/6_final.def
	@test -s "$(TOP_SLICE_GDS)" || { echo "no slice GDS to merge"; exit 1; }
	$(TOP_ORFS) do-gds

# PICTURES
top-image: $(TOP_RESULTS)/3_place.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  TOP_IMAGE=$(ROOT)/doc/images/iq_top_placed.png \
	  $(VIEW_CMD) -no_init -exit $(TOP_FLOW_DIR)/image.tcl

top-image-routed: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  TOP_IMAGE=$(ROOT)/doc/images/iq_top_routed.png \
	  $(VIEW_CMD) -no_init -exit $(TOP_FLOW_DIR)/image.tcl

# IR ESTIMATE
# Static drop of the placed top, with the slices' power as their Liberty gives it.
top-ir: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/ir.tcl RUN_LOG_NAME_STEM=3_place_ir run
