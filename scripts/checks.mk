CHECKS_BUILD := $(BUILD)/checks
CHECKS_CASES := $(ROOT)/tests/cases
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

# The simulator's script sits beside the equivalence script.
SIM_SCRIPT ?= $(dir $(EQUIV_SCRIPT))sim.sh
export SIM_THREADS ?= 2

# INPUTS
CHECK_SLICE_DEF     ?= $(BUILD)/flow_slice/placed/iq_slice.def
CHECK_SLICE_NETLIST ?= $(BUILD)/flow_slice/placed/iq_slice.v
CHECK_TOP_DEF       ?= $(BUILD)/flow_top/results/asap7/iq_top/base/3_place.def
CHECK_TOP_NETLIST   ?= $(BUILD)/flow_top/synth/iq_top.v
CHECK_SLICE_LEF     ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base/iq_slice.lef

XCHECK_FILES        ?= $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f
SHIFT_SLICE_NETLIST ?= $(CHECK_SLICE_NETLIST)
SHIFT_TOP_NETLIST   ?= $(BUILD)/flow_top/results/asap7/iq_top/base/6_final.v
SHIFT_TOP_SLICE     ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base/6_final.v

# Cell views that the checks read. Functions are the same in every threshold
# flavour, so the typical RVT Liberty serves for all three.
CELL_LEFS      := $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_LIBERTY   := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*)
CELL_MODEL_DIR := $(CHECKS_BUILD)/cells
CELL_MODELS    := $(CELL_MODEL_DIR)/cells.f

CHECK_TARGETS = python3 $(ROOT)/scripts/check_targets.py \
	$(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(CELL_LIBERTY))

.PHONY: check-targets check-xcheck check-shift-slice check-shift-top check-shift-modes check-bad-inputs

# CELL MODELS
# The kit has simulation models for RVT cells only. The LVT and SLVT cells get
# copies under their own names, in the build folder.
$(CELL_MODELS):
	mkdir -p $(CELL_MODEL_DIR)
	rm -f $@.part
	for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  echo $$model >> $@.part; \
	  for flavour in L SL; do \
	    copy=$(CELL_MODEL_DIR)/$$(basename $$model .v)_$$flavour.v; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.part; \
	  done; \
	done
	test $$(wc -l < $@.part) -eq 15
	mv $@.part $@

# TARGETS
# Inputs are copied first, because the flows may rewrite them during the run.
# A missing input leaves its keys unjudged, and they fail.
TARGETS_DIR := $(CHECKS_BUILD)/targets

check-targets:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/*.def $(TARGETS_DIR)/*.v $(TARGETS_DIR)/*.lef
	@for file in $(CHECK_SLICE_DEF):slice.def $(CHECK_TOP_DEF):top.def $(CHECK_SLICE_NETLIST):slice.v \
	  $(CHECK_TOP_NETLIST):top.v $(CHECK_SLICE_LEF):iq_slice.lef; do \
	  cp $${file%%:*} $(TARGETS_DIR)/$${file##*:} || echo "missing input $${file%%:*}"; \
	done
	@set -o pipefail; $(CHECK_TARGETS) --slice-def $(TARGETS_DIR)/slice.def --top-def $(TARGETS_DIR)/top.def \
	  --slice-netlist $(TARGETS_DIR)/slice.v --top-netlist $(TARGETS_DIR)/top.v \
	  --lef $(TARGETS_DIR)/iq_slice.lef 2>$(TARGETS_DIR)/detail.txt | tee $(TARGETS_DIR)/targets.txt

# FOUR-STATE SIMULATION
XCHECK_DIR ?= $(CHECKS_BUILD)/xcheck

check-xcheck: $(CELL_MODELS)
	rm -f $(XCHECK_DIR)/sim.log
	$(SIM_SCRIPT) xcheck_tb $(XCHECK_DIR)/sim.log $(CHECKS_CASES)/xcheck_tb.sv $(XCHECK_FILES) \
	  $(CELL_MODELS)
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# SHIFT SIMULATION
# The chain trace gives each chain's length and inversions, and the testbench
# expects exactly that pattern at every scan_out. A chain report given in
# SHIFT_*_CHAINS is used instead of the trace.
SHIFT_SLICE_DIR    ?= $(CHECKS_BUILD)/shift_slice
SHIFT_SLICE_REPORT  = $(or $(SHIFT_SLICE_CHAINS),$(SHIFT_SLICE_DIR)/chains.txt)
SHIFT_TOP_DIR      ?= $(CHECKS_BUILD)/shift_top
SHIFT_TOP_REPORT    = $(or $(SHIFT_TOP_CHAINS),$(SHIFT_TOP_DIR)/chains.txt)

check-shift-slice: $(CELL_MODELS)
	mkdir -p $(SHIFT_SLICE_DIR)
	rm -f $(SHIFT_SLICE_DIR)/chains.txt $(SHIFT_SLICE_DIR)/sim.log
	cp $(SHIFT_SLICE_NETLIST) $(SHIFT_SLICE_DIR)/iq_slice.v
	$(if $(SHIFT_SLICE_CHAINS),,-$(CHECK_TARGETS) --check chains --slice-netlist $(SHIFT_SLICE_DIR)/iq_slice.v \
	  --chain-report $(SHIFT_SLICE_DIR)/chains.txt)
	$(SIM_SCRIPT) shift_slice_tb $(SHIFT_SLICE_DIR)/sim.log $(CHECKS_CASES)/shift_tb.sv \
	  $(SHIFT_SLICE_DIR)/iq_slice.v $(CELL_MODELS) +chains=$(SHIFT_SLICE_REPORT)
	grep -q '^SHIFT PASS' $(SHIFT_SLICE_DIR)/sim.log

check-shift-top: $(CELL_MODELS)
	mkdir -p $(SHIFT_TOP_DIR)
	rm -f $(SHIFT_TOP_DIR)/chains.txt $(SHIFT_TOP_DIR)/sim.log
	cp $(SHIFT_TOP_NETLIST) $(SHIFT_TOP_DIR)/iq_top.v
	cp $(SHIFT_TOP_SLICE) $(SHIFT_TOP_DIR)/iq_slice.v
	$(if $(SHIFT_TOP_CHAINS),,-$(CHECK_TARGETS) --check lockups --top-netlist $(SHIFT_TOP_DIR)/iq_top.v \
	  --slice-netlist $(SHIFT_TOP_DIR)/iq_slice.v --top-chain-report $(SHIFT_TOP_DIR)/chains.txt)
	$(SIM_SCRIPT) shift_top_tb $(SHIFT_TOP_DIR)/sim.log $(CHECKS_CASES)/shift_tb.sv \
	  $(SHIFT_TOP_DIR)/iq_top.v $(SHIFT_TOP_DIR)/iq_slice.v $(CELL_MODELS) +chains=$(SHIFT_TOP_REPORT)
	grep -q '^SHIFT PASS' $(SHIFT_TOP_DIR)/sim.log

# SHIFT MODES
# Slice clocks and scan_phase across bursts, capture cycles and changes of
# scan_mode. The clock muxes are kit cells, so the cell models are read too.
# The RTL top runs by default. SHIFT_MODES_TOP and SHIFT_MODES_SLICE name the
# netlists instead, and the loads then take the longest chain from the chain
# trace, or from the report given in SHIFT_MODES_CHAINS.
SHIFT_MODES_TOP    ?=
SHIFT_MODES_SLICE  ?=
SHIFT_MODES_DIR    ?= $(CHECKS_BUILD)/shift_modes$(if $(SHIFT_MODES_TOP),_netlist)
SHIFT_MODES_FILES  ?= $(ROOT)/rtl/iq_slice.f $(ROOT)/rtl/iq_top.f
SHIFT_MODES_REPORT  = $(or $(SHIFT_MODES_CHAINS),$(SHIFT_MODES_DIR)/chains.txt)
SHIFT_MODES_INPUTS  = $(if $(SHIFT_MODES_TOP),$(SHIFT_MODES_DIR)/iq_top.v $(SHIFT_MODES_DIR)/iq_slice.v \
  +define+SHIFT_MODES_NETLIST +chains=$(SHIFT_MODES_REPORT),$(SHIFT_MODES_FILES))

check-shift-modes: $(CELL_MODELS)
	mkdir -p $(SHIFT_MODES_DIR)
	rm -f $(SHIFT_MODES_DIR)/chains.txt $(SHIFT_MODES_DIR)/sim.log
	$(if $(SHIFT_MODES_TOP),cp $(SHIFT_MODES_TOP) $(SHIFT_MODES_DIR)/iq_top.v)
	$(if $(SHIFT_MODES_TOP),cp $(SHIFT_MODES_SLICE) $(SHIFT_MODES_DIR)/iq_slice.v)
	$(if $(SHIFT_MODES_TOP),$(if $(SHIFT_MODES_CHAINS),,-$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(SHIFT_MODES_DIR)/iq_top.v --slice-netlist $(SHIFT_MODES_DIR)/iq_slice.v \
	  --top-chain-report $(SHIFT_MODES_DIR)/chains.txt))
	$(SIM_SCRIPT) shift_modes_tb $(SHIFT_MODES_DIR)/sim.log $(CHECKS_CASES)/shift_modes_tb.sv \
	  $(SHIFT_MODES_INPUTS) $(CELL_MODELS)
	grep -q '^SHIFT MODES PASS' $(SHIFT_MODES_DIR)/sim.log

# BAD INPUTS
# Each check runs on a small case in tests/cases that breaks its target, and
# must fail with the line named here. The good cases run too and must pass,
# so a failure is known to come from the fault and not from the case.
BAD_DIR := $(CHECKS_BUILD)/bad
CELL_VIEWS := $(addprefix --lef ,$(CELL_LEFS))

# case NAME, COMMAND, PATTERN: the command fails and prints a line that matches
define failing_case
	@if ( $(2) ) >$(BAD_DIR)/$(1).log 2>&1; then \
	  echo "NOT CAUGHT  $(1): passed"; echo $(1) >>$(BAD_DIR)/missed; \
	elif grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
	  echo "caught      $(1): $$(grep -m1 -E '$(3)' $(BAD_DIR)/$(1).log)"; \
	else \
	  echo "NOT CAUGHT  $(1): failed without '$(3)'"; echo $(1) >>$(BAD_DIR)/missed; \
	fi
endef

# case NAME, COMMAND, PATTERN: the command passes and prints a line that matches
define passing_case
	@if ( $(2) ) >$(BAD_DIR)/$(1).log 2>&1 && grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
	  echo "passed      $(1)"; \
	else \
	  echo "FAILED      $(1): see $(BAD_DIR)/$(1).log"; echo $(1) >>$(BAD_DIR)/missed; \
	fi
endef

SUBMAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile

check-bad-inputs: $(CELL_MODELS)
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)

	$(call failing_case,slvt_heavy,$(CHECK_TARGETS) --check slvt_share_pct \
	  --slice-def $(CHECKS_CASES)/slvt_heavy.def,^slvt_share_pct_slice [0-9.]+ 25.0 FAIL)
	$(call failing_case,hold_heavy,$(CHECK_TARGETS) --check hold_buffer_area_pct \
	  --slice-def $(CHECKS_CASES)/hold_heavy.def,^hold_buffer_area_pct_slice [0-9.]+ 8.0 FAIL)
	$(call failing_case,hold_unjudged,$(CHECK_TARGETS) --check hold_buffer_area_pct \
	  --slice-def $(CHECKS_CASES)/slvt_heavy.def,^hold_buffer_area_pct_slice - 8.0 FAIL)
	$(call passing_case,placed_few,$(CHECK_TARGETS) --check placed_cells \
	  --slice-def $(CHECKS_CASES)/slvt_heavy.def --top-def $(CHECKS_CASES)/hold_heavy.def,^placed_cells_top 4 24000 PASS)
	python3 $(CHECKS_CASES)/crowded_def.py 53001 >$(BAD_DIR)/crowded.def
	$(call failing_case,placed_crowded,$(CHECK_TARGETS) --check placed_cells \
	  --slice-def $(BAD_DIR)/crowded.def,^placed_cells_slice 53001 53000 FAIL)
	$(call failing_case,channel_wide,$(CHECK_TARGETS) --check channel_um \
	  --top-def $(CHECKS_CASES)/channel_wide.def --lef $(CHECKS_CASES)/slice_abstract.lef,^channel_um [0-9.]+ 10.0 FAIL)
	$(call failing_case,missing_input,$(CHECK_TARGETS) --check slvt_share_pct \
	  --slice-def $(BAD_DIR)/absent.def,^slvt_share_pct_slice - 25.0 FAIL)

	$(call passing_case,chains_good,$(CHECK_TARGETS) --check chains \
	  --slice-netlist $(CHECKS_CASES)/chains_good.v --chain-report $(BAD_DIR)/slice_chains.txt,^chain_count 8 8 PASS)
	$(call failing_case,chains_cut,$(CHECK_TARGETS) --check chains \
	  --slice-netlist $(CHECKS_CASES)/chains_cut.v,^chain_count 7 8 FAIL)
	$(call failing_case,chains_unchained,$(CHECK_TARGETS) --check chains \
	  --slice-netlist $(CHECKS_CASES)/chains_cut.v,^scan_flops_off_chain 2 0 FAIL)
	$(call failing_case,chains_unbalanced,$(CHECK_TARGETS) --check chains \
	  --slice-netlist $(CHECKS_CASES)/chains_unbalanced.v,^chain_balance_pct [0-9.]+ 5.0 FAIL)

	$(call passing_case,lockup_good,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/lockup_good.v --slice-netlist $(CHECKS_CASES)/chains_good.v \
	  --top-chain-report $(BAD_DIR)/top_chains.txt,^lockup_crossings 0 0 PASS)
	$(call failing_case,lockup_missing,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/lockup_missing.v,^lockup_crossings 1 0 FAIL)
	$(call passing_case,lockup_fabric_held,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/lockup_fabric_held.v --slice-netlist $(CHECKS_CASES)/chains_good.v \
	  --top-chain-report $(BAD_DIR)/top_chains_fabric.txt,^lockup_crossings 0 0 PASS)
	$(call failing_case,lockup_fabric_free,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/lockup_fabric_free.v --slice-netlist $(CHECKS_CASES)/chains_good.v \
	  --top-chain-report $(BAD_DIR)/top_chains_fabric_free.txt,^lockup_crossings 1 0 FAIL)
	$(call failing_case,chain_crossed,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/chain_crossed.v,^chain_order 2 0 FAIL)
	$(call failing_case,top_flop_unchained,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/top_flop_unchained.v,^top_flops_off_chain 1 0 FAIL)
	$(call failing_case,slice_phase_wrong,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/slice_phase_wrong.v,^slice_phases 1 0 FAIL)
	$(call passing_case,lockup_scan_enable,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(CHECKS_CASES)/shift_modes_good.v --slice-netlist $(CHECKS_CASES)/chains_good.v,^lockup_crossings 0 0 PASS)
	@sed 's/\.C(request), \.Y(enable_next)/.C(phase3), .Y(enable_next)/' $(CHECKS_CASES)/shift_modes_good.v \
	  >$(BAD_DIR)/enable_unheld.v
	$(call failing_case,lockup_enable_unheld,$(CHECK_TARGETS) --check lockups \
	  --top-netlist $(BAD_DIR)/enable_unheld.v --slice-netlist $(CHECKS_CASES)/chains_good.v,^lockups: scan enable register .* does not hold 1 in shift mode)

	$(call failing_case,xcheck_unreset,$(SUBMAKE) check-xcheck XCHECK_DIR=$(BAD_DIR)/xcheck \
	  XCHECK_FILES=$(CHECKS_CASES)/xcheck_bad_top.sv,^XCHECK FAIL .*ahb_hresp = .*x)

	$(call passing_case,shift_slice_good,$(SUBMAKE) check-shift-slice SHIFT_SLICE_DIR=$(BAD_DIR)/shift_slice_good \
	  SHIFT_SLICE_NETLIST=$(CHECKS_CASES)/chains_good.v SHIFT_SLICE_CHAINS=$(BAD_DIR)/slice_chains.txt,^SHIFT PASS)
	$(call failing_case,shift_slice_cut,$(SUBMAKE) check-shift-slice SHIFT_SLICE_DIR=$(BAD_DIR)/shift_slice_cut \
	  SHIFT_SLICE_NETLIST=$(CHECKS_CASES)/chains_cut.v SHIFT_SLICE_CHAINS=$(BAD_DIR)/slice_chains.txt,^SHIFT FAIL slice chain 5)
	$(call passing_case,shift_top_good,$(SUBMAKE) check-shift-top SHIFT_TOP_DIR=$(BAD_DIR)/shift_top_good \
	  SHIFT_TOP_NETLIST=$(CHECKS_CASES)/lockup_good.v SHIFT_TOP_SLICE=$(CHECKS_CASES)/chains_good.v \
	  SHIFT_TOP_CHAINS=$(BAD_DIR)/top_chains.txt,^SHIFT PASS)
	$(call failing_case,shift_top_cut,$(SUBMAKE) check-shift-top SHIFT_TOP_DIR=$(BAD_DIR)/shift_top_cut \
	  SHIFT_TOP_NETLIST=$(CHECKS_CASES)/lockup_good.v SHIFT_TOP_SLICE=$(CHECKS_CASES)/chains_cut.v \
	  SHIFT_TOP_CHAINS=$(BAD_DIR)/top_chains.txt,^SHIFT FAIL top chain 5)
	$(call failing_case,shift_top_no_lockup,$(SUBMAKE) check-shift-top SHIFT_TOP_DIR=$(BAD_DIR)/shift_top_no_lockup \
	  SHIFT_TOP_NETLIST=$(CHECKS_CASES)/lockup_missing.v SHIFT_TOP_SLICE=$(CHECKS_CASES)/chains_good.v \
	  SHIFT_TOP_CHAINS=$(BAD_DIR)/top_chains.txt,^SHIFT FAIL top chain 5: .* after 23 shifts)
	@sed 's|^rtl/iq_top_test.sv$$|$(CHECKS_CASES)/iq_top_test_free_running.sv|' $(ROOT)/rtl/iq_top.f \
	  >$(BAD_DIR)/free_running.f
	@sed 's|^rtl/iq_top_test.sv$$|$(CHECKS_CASES)/iq_top_test_direct_enable.sv|' $(ROOT)/rtl/iq_top.f \
	  >$(BAD_DIR)/direct_enable.f
	@sed 's|^rtl/iq_clock_mux_async.sv$$|$(CHECKS_CASES)/iq_clock_mux_async_falling_release.sv|' $(ROOT)/rtl/iq_top.f \
	  >$(BAD_DIR)/falling_release.f
	$(call passing_case,shift_modes_good,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_good,^SHIFT MODES PASS)
	$(call failing_case,shift_modes_free_running,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_free_running \
	  SHIFT_MODES_FILES="$(ROOT)/rtl/iq_slice.f $(BAD_DIR)/free_running.f",^SHIFT MODES FAIL slice [0-9]: rose .* without a core edge)
	$(call failing_case,shift_modes_direct_enable,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_direct_enable \
	  SHIFT_MODES_FILES="$(ROOT)/rtl/iq_slice.f $(BAD_DIR)/direct_enable.f",^SHIFT MODES FAIL burst 0: slice 0 rose at core edge 0 with scan_en 1. last changed at core edge -1)
	$(call failing_case,shift_modes_falling_release,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_falling_release \
	  SHIFT_MODES_FILES="$(ROOT)/rtl/iq_slice.f $(BAD_DIR)/falling_release.f",^SHIFT MODES FAIL scan_mode pulse with clk_fabric low: 4 rising edges of clk_fabric gave 3 of the fabric clock)
	$(call passing_case,shift_modes_netlist_good,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_netlist_good \
	  SHIFT_MODES_TOP=$(CHECKS_CASES)/shift_modes_good.v SHIFT_MODES_SLICE=$(CHECKS_CASES)/chains_good.v,^SHIFT MODES PASS)
	$(call failing_case,shift_modes_clear_in_shift,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_clear_in_shift \
	  SHIFT_MODES_TOP=$(CHECKS_CASES)/shift_modes_clear_in_shift.v SHIFT_MODES_SLICE=$(CHECKS_CASES)/chains_good.v,^SHIFT MODES FAIL burst 0: scan_phase toggled [0-9]+ times in 26 periods)
	$(call failing_case,shift_modes_no_report,$(SUBMAKE) check-shift-modes SHIFT_MODES_DIR=$(BAD_DIR)/shift_modes_no_report \
	  SHIFT_MODES_TOP=$(CHECKS_CASES)/shift_modes_good.v SHIFT_MODES_SLICE=$(CHECKS_CASES)/chains_good.v \
	  SHIFT_MODES_CHAINS=$(BAD_DIR)/absent.txt,SHIFT MODES FAIL: cannot open)
	$(call failing_case,chains_lockup_late,$(SUBMAKE) chains-check CHAINS_DIR=$(BAD_DIR)/chains_lockup_late \
	  CHAINS_TOP_NETLIST=$(CHECKS_CASES)/chains_lockup_late.v CHAINS_SLICE_NETLIST=$(CHECKS_CASES)/chains_good.v,^chain 6: defined as 24 flops.* simulation 23 shifts  DIFFERS)
	$(call failing_case,shift_no_report,$(SUBMAKE) check-shift-slice SHIFT_SLICE_DIR=$(BAD_DIR)/shift_no_report \
	  SHIFT_SLICE_NETLIST=$(CHECKS_CASES)/chains_good.v SHIFT_SLICE_CHAINS=$(BAD_DIR)/absent.txt,SHIFT FAIL: cannot open)

	@if [ -s $(BAD_DIR)/missed ]; then echo "check-bad-inputs: $$(wc -l <$(BAD_DIR)/missed) cases not as expected"; exit 1; fi
	@echo "check-bad-inputs: every bad input was caught"

-include $(ROOT)/scripts/flat_timing.mk
