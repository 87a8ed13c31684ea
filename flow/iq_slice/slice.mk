SLICE_BUILD   := $(BUILD)/flow_slice
SLICE_SYNTH   := $(SLICE_BUILD)/synth
SLICE_WORK    := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/iq_slice/base
SLICE_PLACED  := $(SLICE_BUILD)/placed
SLICE_DETAILED := $(SLICE_BUILD)/detailed
SLICE_NETLIST := $(SLICE_SYNTH)/iq_slice.v
SLICE_DIR     := $(ROOT)/flow/iq_slice
SLICE_RTL     := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/iq_slice.f 2>/dev/null))
SLICE_SCRIPTS := $(addprefix $(SLICE_DIR)/,bands.tcl check_place.tcl pdn.tcl pins.tcl post_floorplan.tcl \
	pre_floorplan.tcl outline.py config.mk) $(ROOT)/flow/common/scan_replace.tcl $(ROOT)/flow/common/scan_stitch.tcl
SLICE_SDC     := $(wildcard $(ROOT)/constraints/iq_slice_*.sdc) $(ROOT)/constraints/derates.sdc

# The platform's list, the flop without a scan twin, and flops outside RVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

SLICE_FLOW = $(FLOW) DESIGN_CONFIG=$(SLICE_DIR)/config.mk WORK_HOME=$(SLICE_WORK) \
	PROJECT_ROOT=$(ROOT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_OUTLINE_MK=$(SLICE_BUILD)/outline.mk \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice slice-synth slice-floorplan slice-place slice-detail slice-abstract slice-cts slice-grt slice-route \
	slice-final slice-gds slice-views slice-check slice-equiv slice-ci slice-early slice-picture slice-picture-routed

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

# ABSTRACT OF THE PLACED SLICE
# An early LEF and typical Liberty for the top's floorplan. The routed views
# overwrite both, and once they exist this target leaves them alone.
SLICE_LEF     := $(SLICE_RESULTS)/iq_slice.lef
SLICE_TYP_LIB := $(SLICE_RESULTS)/iq_slice_typ.lib

SLICE_VIEW = $(SLICE_FLOW) RUN_SCRIPT=$(SLICE_DIR)/views.tcl CORNERS=

slice-abstract: $(SLICE_DETAILED)/timing.txt
	if [ ! -s $(SLICE_RESULTS)/iq_slice_shift.sdc ]; then \
		$(SLICE_VIEW) CORNER=TC SLICE_VIEW_CORNER=typ SLICE_VIEW_DB=$(SLICE_RESULTS)/3_5_place_dp.odb \
			SLICE_VIEW_LIB=$(SLICE_TYP_LIB) SLICE_VIEW_LEF=$(SLICE_LEF) RUN_LOG_NAME_STEM=3_abstract run; \
	fi
	test -s $(SLICE_LEF) && test -s $(SLICE_TYP_LIB)

# CLOCK TREE
# From the tree on, every stage is timed and repaired at SS and FF with
# scan_en free, so hold repair also sees the shift paths. The stage gets one
# line that sources the constraints where they stand, as placement did.
SLICE_LATE_FLOW = $(SLICE_FLOW) SLICE_CORNERS='slow fast' SCAN_EN_FREE=1

# Slack at both corners in each mode, cells and the hold share, and the tree,
# under build/flow_slice/reports/STAGE.
define slice-report
	for mode in func_free shift; do \
		$(SLICE_LATE_FLOW) RUN_SCRIPT=$(SLICE_DIR)/report_stage.tcl SLICE_REPORT_DB=$(SLICE_RESULTS)/$(1).odb \
			SLICE_REPORT_DIR=$(SLICE_BUILD)/reports/$(1) SLICE_REPORT_MODE=$$mode SLICE_REPORT_SPEF=$(2) \
			RUN_LOG_NAME_STEM=$(1)_report_$$mode run > /dev/null || exit 1; \
	done
	cat $(SLICE_BUILD)/reports/$(1)/timing_*.txt $(SLICE_BUILD)/reports/$(1)/cells.txt
endef

slice-cts: $(SLICE_RESULTS)/4_cts.odb

# The tree's stage and the repair on global routes fix setup only (their hold
# margin is set out of reach). Hold is repaired once, on the global routes.
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_DETAILED)/timing.txt $(SLICE_DIR)/post_cts.tcl $(SLICE_DIR)/rc.tcl
	cp $(SLICE_RESULTS)/3_5_place_dp.odb $(SLICE_RESULTS)/3_place.odb
	echo "source $(ROOT)/constraints/iq_slice_func.sdc" > $(SLICE_RESULTS)/3_place.sdc
	$(SLICE_LATE_FLOW) HOLD_SLACK_MARGIN=-100000 do-4_1_cts do-4_cts
	$(call slice-report,4_cts)

# ROUTING
# Hold is repaired with the library's largest hold buffer and plain buffers,
# as at the top, to 10 ps, in one session with scan_en free, so that the shift
# paths are repaired with the functional ones.
SLICE_HOLD_CELLS ?= HB4xp67_ASAP7_75t_R

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(ROOT)/flow/common/hold.tcl
	$(SLICE_LATE_FLOW) HOLD_SLACK_MARGIN=-100000 do-5_1_grt
	cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt_setup.odb
	$(SLICE_LATE_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/hold.tcl HOLD_STAGE_PARASITICS=global_routing \
		HOLD_STAGE_MARGIN=10 HOLD_STAGE_CELLS='$(SLICE_HOLD_CELLS)' HOLD_STAGE_INPUT=5_1_grt_setup.odb \
		HOLD_STAGE_SDC=5_1_grt.sdc HOLD_STAGE_OUTPUT=5_1_grt.odb RUN_LOG_NAME_STEM=5_1_hold run
	$(call slice-report,5_1_grt)

slice-route: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
# Filler cells are placed with the routing. The platform has no metal fill
# rules, so the fill stage only carries the database on. The ECO stage
# (flow/eco.mk) then repairs what the extracted layout still misses.
slice-final: $(SLICE_RESULTS)/6_final.def

$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_LATE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile slice-eco

slice-gds: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(SLICE_LATE_FLOW) do-gds

# VIEWS
# The routed slice's hand-off views, each corner in a session of its own:
#   LEF          iq_slice.lef                    slice-views (typical session)
#   Liberty      iq_slice_{slow,typ,fast}.lib    slice-views
#   SPEF         iq_slice_{slow,typ,fast}.spef   slice-views
#   SDC          iq_slice_{func,shift}.sdc       slice-views
#   netlist      6_final.v                       slice-final
#   GDS          6_final.gds, iq_slice.gds       slice-gds, slice-views
# all in build/flow_slice/orfs/results/asap7/iq_slice/base.
SLICE_ROUTED_VIEW = $(SLICE_VIEW) SLICE_VIEW_ROUTED=1 SLICE_VIEW_DB=$(SLICE_RESULTS)/6_final.odb

slice-views: $(SLICE_RESULTS)/iq_slice_shift.sdc

$(SLICE_RESULTS)/iq_slice_shift.sdc: $(SLICE_RESULTS)/6_final.gds $(SLICE_DIR)/views.tcl $(SLICE_SDC)
	$(SLICE_ROUTED_VIEW) CORNER=WC SLICE_VIEW_CORNER=slow SLICE_VIEW_LIB=$(SLICE_RESULTS)/iq_slice_slow.lib \
		SLICE_VIEW_SPEF=$(SLICE_RESULTS)/iq_slice_slow.spef RUN_LOG_NAME_STEM=6_views_slow run
	$(SLICE_ROUTED_VIEW) CORNER=BC SLICE_VIEW_CORNER=fast SLICE_VIEW_LIB=$(SLICE_RESULTS)/iq_slice_fast.lib \
		SLICE_VIEW_SPEF=$(SLICE_RESULTS)/iq_slice_fast.spef RUN_LOG_NAME_STEM=6_views_fast run
	$(SLICE_ROUTED_VIEW) CORNER=TC SLICE_VIEW_CORNER=typ SLICE_VIEW_LIB=$(SLICE_TYP_LIB) \
		SLICE_VIEW_SPEF=$(SLICE_RESULTS)/iq_slice_typ.spef SLICE_VIEW_LEF=$(SLICE_LEF) RUN_LOG_NAME_STEM=6_views_typ run
	$(SLICE_ROUTED_VIEW) CORNER=WC SLICE_VIEW_SDC=$(SLICE_RESULTS)/iq_slice_func.sdc RUN_LOG_NAME_STEM=6_views_func run
	$(SLICE_ROUTED_VIEW) CORNER=WC SLICE_SDC_FILE=$(ROOT)/constraints/iq_slice_shift.sdc \
		SLICE_VIEW_SDC=$(SLICE_RESULTS)/iq_slice_shift.sdc RUN_LOG_NAME_STEM=6_views_shift run
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/iq_slice.gds
	$(call slice-report,6_final,$(SLICE_RESULTS)/iq_slice_slow.spef)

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
	cd $(SLICE_PLACED) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_PLACED)/iq_slice.def \
		PICTURE=$(ROOT)/doc/images/iq_slice_placed.png $(VIEW_CMD) -exit $(SLICE_DIR)/picture.tcl

slice-picture-routed: $(SLICE_RESULTS)/6_final.def
	cd $(SLICE_RESULTS) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_RESULTS)/6_final.def \
		PICTURE=$(ROOT)/doc/images/iq_slice_routed.png $(VIEW_CMD) -exit $(SLICE_DIR)/picture.tcl

# The placed cells coloured by group, without the grid and the wiring. The
# highlights need the GUI, which runs offscreen here. The image is then cut to
# the web palette, which keeps the group colours exact and the file small.
.PHONY: slice-picture-cells

slice-picture-cells: $(SLICE_DETAILED)/iq_slice.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(ROOT)/doc/images/iq_slice_cells.png \
		$(VIEW_CMD) -gui -exit -no_init -threads 2 $(SLICE_DIR)/picture_cells.tcl
	magick $(ROOT)/doc/images/iq_slice_cells.png -alpha off +dither -remap netscape: \
		PNG8:$(ROOT)/doc/images/iq_slice_cells.png
