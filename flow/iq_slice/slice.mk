SLICE_BUILD   := $(BUILD)/flow_slice
SLICE_SYNTH   := $(SLICE_BUILD)/synth
SLICE_WORK    := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/iq_slice/base
SLICE_PLACED  := $(SLICE_BUILD)/placed
SLICE_DETAILED := $(SLICE_BUILD)/detailed
SLICE_NETLIST := $(SLICE_SYNTH)/iq_slice.v
SLICE_DIR     := $(ROOT)/flow/iq_slice
SLICE_RTL     := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/iq_slice.f 2>/dev/null))
SLICE_SCRIPTS := $(wildcard $(SLICE_DIR)/*.tcl $(SLICE_DIR)/*.py $(SLICE_DIR)/config.mk $(ROOT)/flow/common/*.tcl)
SLICE_SDC     := $(wildcard $(ROOT)/constraints/iq_slice_*.sdc) $(ROOT)/constraints/derates.sdc

# The platform's list, the flop without a scan twin, and flops outside RVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

SLICE_FLOW = $(FLOW) DESIGN_CONFIG=$(SLICE_DIR)/config.mk WORK_HOME=$(SLICE_WORK) \
	PROJECT_ROOT=$(ROOT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_OUTLINE_MK=$(SLICE_BUILD)/outline.mk \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice slice-synth slice-floorplan slice-place slice-detail slice-check slice-equiv slice-ci slice-early slice-picture

slice: slice-place

# SYNTHESIS
slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(ROOT)/rtl/iq_slice.f $(SLICE_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(SLICE_SYNTH)
	set -o pipefail; $(SYNTHESIZE) iq_slice rtl/iq_slice.f constraints/iq_slice_synth.sdc $(SLICE_SYNTH) 2>&1 | tee $(SLICE_SYNTH)/synth.log
	test -s $@

# FLOORPLAN
# The outline comes from the synthesized area. The flow takes the netlist as
# its synthesis result, and reads the constraints where they stand.
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SCRIPTS) $(SLICE_SDC)
	python3 $(SLICE_DIR)/outline.py $(SLICE_SYNTH)/cells.txt --utilization 0.52 \
		--mk $(SLICE_BUILD)/outline.mk --record $(SLICE_BUILD)/outline.txt
	cat $(SLICE_BUILD)/outline.txt
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/iq_slice_func.sdc" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan

# PLACEMENT
# Through global placement: the first placement to stitch the chains by, then
# the timing-driven one.
slice-place: $(SLICE_PLACED)/timing.txt

$(SLICE_PLACED)/timing.txt: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) SLICE_PLACED_DIR=$(SLICE_PLACED) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "Constraints that match nothing:"
	! grep -E 'STA-0(36|47)[0-9]|SDC-002\] [^ ]*\.sdc:' $(SLICE_SYNTH)/synth.log $(SLICE_WORK)/logs/asap7/iq_slice/base/1_synth.log
	test -s $@

# The rest of the placement stage: its repair and the detailed placement,
# with the same reports. CI stops at global placement.
slice-detail: $(SLICE_DETAILED)/timing.txt

$(SLICE_DETAILED)/timing.txt: $(SLICE_PLACED)/timing.txt
	$(SLICE_FLOW) SLICE_PLACED_DIR=$(SLICE_DETAILED) do-3_4_place_resized do-3_5_place_dp
	test -s $@

# CHECKS
slice-equiv: $(SLICE_PLACED)/timing.txt
	$(EQUIV_SCRIPT) iq_slice $(ROOT)/rtl/iq_slice.f $(SLICE_PLACED)/iq_slice.v \
		$(SLICE_SYNTH)/stages $(SLICE_BUILD)/equiv

slice-check: $(SLICE_PLACED)/timing.txt
	python3 $(ROOT)/scripts/check_floorplan.py --def $(SLICE_PLACED)/iq_slice.def \
		--config $(SLICE_DIR)/config.mk --outline $(SLICE_BUILD)/outline.mk

slice-ci: slice-place slice-equiv slice-check

slice-early: $(SLICE_PLACED)/timing.txt
	signoff run signoff/iq_slice.toml --early $(SLICE_PLACED)/iq_slice.def --out $(SLICE_BUILD)/early

# PICTURE
slice-picture: $(SLICE_PLACED)/timing.txt
	cd $(SLICE_PLACED) && QT_QPA_PLATFORM=offscreen PLACED_DIR=$(SLICE_PLACED) \
		PICTURE=$(ROOT)/doc/images/iq_slice_placed.png $(VIEW_CMD) -exit $(SLICE_DIR)/picture.tcl
