# TOOLS
SYNTH_CMD    := gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
OPENROAD_EXE := /usr/local/bin/laypnr
EQUIV_CMD    := eqcheck
EQUIV_SCRIPT := $(ROOT)/tools/equiv.sh
SIM_CMD      := poppy
SIM_SCRIPT   := $(ROOT)/tools/sim.sh
VIEW_CMD     := openroad

# THREADS
# Every flow run takes eight threads, whatever the machine has.
FLOW_THREADS := 8

export FLOW_HOME ?= /opt/orfs/flow

# LAYOUT TOOL HOOKS
# Settings read at each level's floorplan and kept in its database
export LAYOUT_SETTINGS := $(ROOT)/tools/layout_settings.tcl

# synthesize TOP FILE_LIST SDC OUT_DIR [BLACK_BOXES]
SYNTHESIZE = NUM_CORES=$(FLOW_THREADS) $(SYNTH_CMD) $(SYNTH_SCRIPT)

# The stock flow, driven by a design's config.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS)

# A script in the layout tool
LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

# ECO REPAIR
# laypnr's hold repair also pads ends that meet the margin unless told to
# keep to the ends that miss (466 buffers for two ends on the slice of c06).
ECO_HOLD_ARGS := -hold_missed_only
