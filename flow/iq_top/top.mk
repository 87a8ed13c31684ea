TOP_FLOW_DIR := $(ROOT)/flow/iq_top
TOP_BUILD    := $(BUILD)/flow_top
TOP_THREADS  := 4

# INPUTS
TOP_SLICE_RESULTS ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base
TOP_SLICE_LEF     ?= $(TOP_SLICE_RESULTS)/iq_slice.lef
TOP_SLICE_LIB     ?= $(TOP_SLICE_RESULTS)/iq_slice_typ.lib
TOP_NETLIST       ?= $(TOP_BUILD)/synth/iq_top.v
TOP_SDC           ?= $(ROOT)/constraints/iq_top_func.sdc

TOP_RESULTS := $(TOP_BUILD)/results/asap7/iq_top/base

# Platform list, plus flops without a scan twin or outside RVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

TOP_ORFS = $(FLOW) -C $(TOP_BUILD) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_SDC) TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-image top-ir

# SYNTHESIS
top-synth: $(TOP_NETLIST)

# The slice's list comes first for the package, the clock gate and the slice's
# own ports.
$(TOP_BUILD)/synth/iq_top.v: $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f $(TOP_SDC)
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
	$(TOP_ORFS) ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$(TOP_RESULTS)/2_floorplan.def \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def run
	@test -s $(TOP_BUILD)/bumps.toml

# PLACEMENT
# Without -o on the synthesis results the flow would redo every stage.
top-place: top-floorplan
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(TOP_ORFS) ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_RESULTS)/3_place.def \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def run
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=3_place_report run

# PICTURE
top-image: $(TOP_RESULTS)/3_place.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  TOP_IMAGE=$(ROOT)/doc/images/iq_top_placed.png \
	  $(VIEW_CMD) -no_init -exit $(TOP_FLOW_DIR)/image.tcl

# IR ESTIMATE
# Static drop of the placed top, with the slices' power as their Liberty gives it.
top-ir: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/ir.tcl RUN_LOG_NAME_STEM=3_place_ir run
