# INPUTS
# The final layouts of both levels. The top's SPEF per corner, its SDC per
# mode and the chain definitions are made here from them.
HANDOFF_DIR           := $(BUILD)/handoff
HANDOFF_RUN           ?= unnamed
HANDOFF_SLICE_RESULTS ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base
HANDOFF_TOP_RESULTS   ?= $(BUILD)/flow_top/results/asap7/iq_top/base
HANDOFF_TOP_VIEWS     ?= $(BUILD)/flow_top/views
HANDOFF_SLICE_NETLIST ?= $(HANDOFF_SLICE_RESULTS)/6_final.v
HANDOFF_TOP_NETLIST   ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_DB        ?= $(HANDOFF_TOP_RESULTS)/6_final.odb

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# The views are written beside the layout runs, so their sessions take two
# threads.
HANDOFF_THREADS ?= 2

# The kit has one set of extraction rules, so the corners of a SPEF differ
# only in the Liberty that its session reads.
HANDOFF_KIT       := $(FLOW_HOME)/platforms/asap7
HANDOFF_RCX_RULES ?= $(HANDOFF_KIT)/rcx_patterns.rules

handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_cell_libs = $(foreach flavour,RVT LVT SLVT,$(addprefix $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
	SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
handoff_libs = $(call handoff_cell_libs,$(call handoff_kit_corner,$(1))) $(HANDOFF_SLICE_RESULTS)/iq_slice_$(1).lib

.PHONY: handoff handoff-top-views chains chains-check chains-bad-inputs

# TOP SPEF, ONE CORNER A SESSION
define handoff_extract
read_db $(HANDOFF_TOP_DB)
foreach library {$(call handoff_libs,$(1))} { read_liberty $$library }
define_process_corner -ext_model_index 0 $(1)
extract_parasitics -ext_model_file $(HANDOFF_RCX_RULES)
write_spef $(HANDOFF_TOP_VIEWS)/iq_top_$(1).spef.part
endef

$(HANDOFF_TOP_VIEWS)/%: FLOW_THREADS = $(HANDOFF_THREADS)

$(HANDOFF_TOP_VIEWS):
	mkdir -p $@

$(HANDOFF_TOP_VIEWS)/iq_top_%.spef: $(HANDOFF_TOP_DB) $(HANDOFF_SLICE_RESULTS)/iq_slice_%.lib | $(HANDOFF_TOP_VIEWS)
	$(file >$@.tcl,$(call handoff_extract,$*))
	$(LAYOUT) $@.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@.part
	mv $@.part $@

# TOP SDC, ONE MODE A SESSION
# The mode's constraints are read again on the final layout, at SS and FF with
# its extracted wires, so the port budgets count from the clock arrival of the
# final tree.
define handoff_constraints
read_db $(HANDOFF_TOP_DB)
define_corners slow fast
foreach library {$(call handoff_libs,slow)} { read_liberty -corner slow $$library }
foreach library {$(call handoff_libs,fast)} { read_liberty -corner fast $$library }
read_spef -corner slow $(HANDOFF_TOP_VIEWS)/iq_top_slow.spef
read_spef -corner fast $(HANDOFF_TOP_VIEWS)/iq_top_fast.spef
set ::clock_tree_built 1
read_sdc $(ROOT)/constraints/iq_top_$(1).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $(HANDOFF_TOP_VIEWS)/iq_top_$(1).sdc.part
endef

$(HANDOFF_TOP_VIEWS)/iq_top_%.sdc: $(ROOT)/constraints/iq_top_%.sdc $(ROOT)/constraints/derates.sdc $(HANDOFF_TOP_DB) \
		$(HANDOFF_TOP_VIEWS)/iq_top_slow.spef $(HANDOFF_TOP_VIEWS)/iq_top_fast.spef
	$(file >$@.tcl,$(call handoff_constraints,$*))
	$(LAYOUT) $@.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@.part
	mv $@.part $@

# TOP TIMING MODEL, ONE CORNER A SESSION, AND ABSTRACT
# The typical session writes the abstract too.
$(HANDOFF_TOP_VIEWS)/iq_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS)/iq_top_%.spef $(ROOT)/flow/iq_top/views.tcl \
		$(ROOT)/constraints/iq_top_func.sdc $(ROOT)/constraints/derates.sdc
	rm -f $@.part
	TOP_VIEW_DB=$(HANDOFF_TOP_DB) TOP_VIEW_LIBERTY='$(call handoff_libs,$*)' \
	TOP_VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/iq_top_$*.spef TOP_VIEW_SDC_FILE=$(ROOT)/constraints/iq_top_func.sdc \
	TOP_VIEW_CORNER=$* TOP_VIEW_LIB=$@.part $(if $(filter typ,$*),TOP_VIEW_LEF=$(HANDOFF_TOP_VIEWS)/iq_top.lef) \
		$(LAYOUT) $(ROOT)/flow/iq_top/views.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@.part
	mv $@.part $@

$(HANDOFF_TOP_VIEWS)/iq_top.lef: $(HANDOFF_TOP_VIEWS)/iq_top_typ.lib
	test -s $@

HANDOFF_TOP_MADE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_VIEWS)/iq_top_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).lib) \
	$(HANDOFF_TOP_VIEWS)/iq_top.lef

handoff-top-views: $(HANDOFF_TOP_MADE)

# CHAIN DEFINITIONS
CHAINS_DIR           ?= $(BUILD)/chains
CHAINS_TOP_NETLIST   ?= $(HANDOFF_TOP_NETLIST)
CHAINS_SLICE_NETLIST ?= $(HANDOFF_SLICE_NETLIST)
CHAINS_SCRIPT        := python3 $(ROOT)/scripts/chains.py
CHAINS_MAKEFILE      := $(abspath $(firstword $(MAKEFILE_LIST)))
CHAINS_MAKE           = $(MAKE) --no-print-directory -f $(CHAINS_MAKEFILE)

# Traced again on every run, because the netlists may be named anew on the
# command line while the definitions stay newer than them.
chains:
	mkdir -p $(CHAINS_DIR)
	$(CHAINS_SCRIPT) trace --top $(CHAINS_TOP_NETLIST) --slice $(CHAINS_SLICE_NETLIST) \
		--out $(CHAINS_DIR)/iq_top.chains --top-def $(CHAINS_DIR)/iq_top_scan.def \
		--slice-def $(CHAINS_DIR)/iq_slice_scan.def

# CHAINS AGAINST THE SHIFT SIMULATION
# The testbench gets each chain's length and inversion from the definitions
# and passes a chain only if the pattern leaves scan_out exactly that many
# shifts after it entered. The comparison then reads every chain's result,
# so a simulation that fails or never runs fails the check.
chains-check: chains
	rm -rf $(CHAINS_DIR)/shift
	$(CHAINS_SCRIPT) bench $(CHAINS_DIR)/iq_top.chains >$(CHAINS_DIR)/bench.txt
	-$(CHAINS_MAKE) check-shift-top SHIFT_TOP_DIR=$(CHAINS_DIR)/shift \
		SHIFT_TOP_NETLIST=$(CHAINS_TOP_NETLIST) SHIFT_TOP_SLICE=$(CHAINS_SLICE_NETLIST) \
		SHIFT_TOP_CHAINS=$(CHAINS_DIR)/bench.txt
	set -o pipefail; $(CHAINS_SCRIPT) compare $(CHAINS_DIR)/iq_top.chains $(CHAINS_DIR)/shift/sim.log \
		--top $(CHAINS_DIR)/shift/iq_top.v --slice $(CHAINS_DIR)/shift/iq_slice.v | tee $(CHAINS_DIR)/compare.txt

# A lockup latch on the phase that it feeds passes the new bit on at once, so
# its chain shifts one stage short of its flops. The check must fail on it.
CHAINS_LATE_LINE := ^chain 6: defined as 24 flops, 3 lockups; simulation 23 shifts  DIFFERS

chains-bad-inputs:
	@mkdir -p $(CHAINS_DIR)
	@if $(CHAINS_MAKE) chains-check CHAINS_DIR=$(CHAINS_DIR)/lockup_late \
		CHAINS_TOP_NETLIST=$(ROOT)/tests/cases/chains_lockup_late.v \
		CHAINS_SLICE_NETLIST=$(ROOT)/tests/cases/chains_good.v >$(CHAINS_DIR)/lockup_late.log 2>&1; then \
		echo "NOT CAUGHT  chains_lockup_late: passed"; exit 1; \
	elif grep -q -E "$(CHAINS_LATE_LINE)" $(CHAINS_DIR)/lockup_late.log; then \
		echo "caught      chains_lockup_late: $$(grep -m1 -E "$(CHAINS_LATE_LINE)" $(CHAINS_DIR)/lockup_late.log)"; \
	else \
		echo "NOT CAUGHT  chains_lockup_late: failed otherwise, see $(CHAINS_DIR)/lockup_late.log"; exit 1; \
	fi
	@if $(CHAINS_MAKE) chains-check CHAINS_DIR=$(CHAINS_DIR)/lockup_good \
		CHAINS_TOP_NETLIST=$(ROOT)/tests/cases/lockup_good.v \
		CHAINS_SLICE_NETLIST=$(ROOT)/tests/cases/chains_good.v >$(CHAINS_DIR)/lockup_good.log 2>&1; then \
		echo "passed      chains_lockup_good"; \
	else \
		echo "FAILED      chains_lockup_good: see $(CHAINS_DIR)/lockup_good.log"; exit 1; \
	fi

# COLLECTION
# Each view is LEVEL:KIND:SOURCE:NAME, and every source must exist. Nothing
# here rebuilds a layout, so the flow's own results are named as plain paths.
HANDOFF_VIEWS := \
	slice:gds:$(HANDOFF_SLICE_RESULTS)/iq_slice.gds:iq_slice/iq_slice.gds \
	slice:netlist:$(HANDOFF_SLICE_NETLIST):iq_slice/iq_slice.v \
	slice:lef:$(HANDOFF_SLICE_RESULTS)/iq_slice.lef:iq_slice/iq_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS), \
		slice:liberty_$(corner):$(HANDOFF_SLICE_RESULTS)/iq_slice_$(corner).lib:iq_slice/iq_slice_$(corner).lib \
		slice:spef_$(corner):$(HANDOFF_SLICE_RESULTS)/iq_slice_$(corner).spef:iq_slice/iq_slice_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES), \
		slice:sdc_$(mode):$(HANDOFF_SLICE_RESULTS)/iq_slice_$(mode).sdc:iq_slice/iq_slice_$(mode).sdc) \
	slice:scan_def:$(CHAINS_DIR)/iq_slice_scan.def:iq_slice/iq_slice_scan.def \
	top:gds:$(HANDOFF_TOP_RESULTS)/6_final.gds:iq_top/iq_top.gds \
	top:netlist:$(HANDOFF_TOP_NETLIST):iq_top/iq_top.v \
	top:lef:$(HANDOFF_TOP_VIEWS)/iq_top.lef:iq_top/iq_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS), \
		top:liberty_$(corner):$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).lib:iq_top/iq_top_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		top:spef_$(corner):$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).spef:iq_top/iq_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES), \
		top:sdc_$(mode):$(HANDOFF_TOP_VIEWS)/iq_top_$(mode).sdc:iq_top/iq_top_$(mode).sdc) \
	top:chains:$(CHAINS_DIR)/iq_top.chains:iq_top/iq_top.chains \
	top:scan_def:$(CHAINS_DIR)/iq_top_scan.def:iq_top/iq_top_scan.def

# The top's GDS must hold the slice's own layout under all eight instances.
handoff: chains $(HANDOFF_TOP_MADE)
	python3 $(ROOT)/scripts/handoff_manifest.py --root $(ROOT) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
		--merged iq_top/iq_top.gds:iq_slice:8 $(HANDOFF_VIEWS)
