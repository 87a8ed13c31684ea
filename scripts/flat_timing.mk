-include $(ROOT)/tools/checks_tools.mk

FLAT_DIR    ?= $(BUILD)/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_KIT    ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
# The hand-off views of both levels: each level's SPEF for the corner, as
# make handoff delivers it (handoff-top-views writes the top's).
FLAT_SLICE_RESULTS ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base
FLAT_TOP_RESULTS   ?= $(BUILD)/flow_top/results/asap7/iq_top/base
FLAT_TOP_VIEWS     ?= $(BUILD)/flow_top/views
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF_SS   ?= $(FLAT_TOP_VIEWS)/iq_top_slow.spef
FLAT_TOP_SPEF_FF   ?= $(FLAT_TOP_VIEWS)/iq_top_fast.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RESULTS)/iq_slice_slow.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RESULTS)/iq_slice_fast.spef
FLAT_SDC_func      ?= $(ROOT)/constraints/iq_top_func.sdc
FLAT_SDC_shift     ?= $(ROOT)/constraints/iq_top_shift.sdc

FLAT_TOP       ?= iq_top
FLAT_BLOCK     ?= iq_slice
FLAT_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
FLAT_MODES     := func shift
FLAT_CORNERS   := SS FF

# Every threshold flavour that the netlists use, one corner at a time
flat_liberty = $(foreach flavour,RVT LVT SLVT,$(addprefix $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
	SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))

.PHONY: check-flat-timing check-flat-timing-bad

# SESSIONS
# flat_session MODE CORNER: one session, whose result lines go to the log
define flat_session
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_BLOCK=$(FLAT_BLOCK) \
	  FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_LIBERTY='$(call flat_liberty,$(2))' \
	  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/top.v FLAT_BLOCK_NETLIST=$(FLAT_INPUTS)/block.v \
	  FLAT_TOP_SPEF=$(FLAT_INPUTS)/top_$(2).spef FLAT_BLOCK_SPEF=$(FLAT_INPUTS)/block_$(2).spef \
	  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2) \
	  $(FLAT_TIMING_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || echo $(1)_$(2) >> $(FLAT_DIR)/failed
	@grep -E '^FLAT FAIL|PASS$$|FAIL$$' $(FLAT_DIR)/$(1)_$(2).log || echo "FLAT FAIL $(1) $(2): no result lines"

endef

# FLAT TIMING
# Inputs are copied first, because the flows may rewrite them during the run,
# and their times are kept beside the results. A missing input fails the
# sessions that need it.
check-flat-timing:
	@mkdir -p $(FLAT_INPUTS)
	@rm -f $(FLAT_INPUTS)/* $(FLAT_DIR)/*.txt $(FLAT_DIR)/*.log $(FLAT_DIR)/failed
	@for file in $(FLAT_TOP_NETLIST):top.v $(FLAT_SLICE_NETLIST):block.v \
	  $(FLAT_TOP_SPEF_SS):top_SS.spef $(FLAT_TOP_SPEF_FF):top_FF.spef \
	  $(FLAT_SLICE_SPEF_SS):block_SS.spef $(FLAT_SLICE_SPEF_FF):block_FF.spef; do \
	  ls -l --time-style=+%F.%T $${file%%:*} >> $(FLAT_DIR)/inputs.txt 2>&1 || echo "missing input $${file%%:*}"; \
	  cp $${file%%:*} $(FLAT_INPUTS)/$${file##*:} 2>/dev/null || true; \
	done
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	@cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt)) \
	  > $(FLAT_DIR)/results.txt 2>/dev/null || echo $@ >> $(FLAT_DIR)/failed
	@test $$(grep -c PASS $(FLAT_DIR)/results.txt) -eq 20 || echo $@ >> $(FLAT_DIR)/failed
	@if [ -s $(FLAT_DIR)/failed ]; then echo "check-flat-timing: FAIL ($$(sort -u $(FLAT_DIR)/failed | tr '\n' ' '))"; exit 1; fi
	@echo "check-flat-timing: PASS"

# BAD INPUTS
# Small cases in tests/cases: eight copies of a one-flop block in a chain.
# The good case must pass, and each bad one must fail with the line named.
FLAT_BAD   := $(FLAT_DIR)/bad
FLAT_CASES := $(ROOT)/tests/cases

# flat_case NAME, PASS|FAIL, PATTERN, TOP, BLOCK SPEF, SDC
define flat_case
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=iq_top FLAT_BLOCK=iq_slice FLAT_INSTANCES='$(FLAT_INSTANCES)' \
	  FLAT_LIBERTY='$(call flat_liberty,SS)' FLAT_TOP_NETLIST=$(FLAT_CASES)/$(4) \
	  FLAT_BLOCK_NETLIST=$(FLAT_CASES)/flat_block.v FLAT_TOP_SPEF=$(FLAT_CASES)/flat_top.spef \
	  FLAT_BLOCK_SPEF=$(FLAT_CASES)/$(5) FLAT_SDC=$(FLAT_CASES)/$(6) FLAT_REPORT=$(FLAT_BAD)/$(1) \
	  $(FLAT_TIMING_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_BAD)/$(1).log 2>&1; \
	if [ $$? -eq 0 ]; then outcome=PASS; else outcome=FAIL; fi; \
	if [ $$outcome = $(2) ] && grep -q -E '$(3)' $(FLAT_BAD)/$(1).log; then \
	  echo "as expected $(1): $$(grep -m1 -E '$(3)' $(FLAT_BAD)/$(1).log)"; \
	else \
	  echo "NOT AS EXPECTED $(1): $$outcome, see $(FLAT_BAD)/$(1).log"; echo $(1) >> $(FLAT_BAD)/missed; \
	fi

endef

check-flat-timing-bad:
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)
	$(call flat_case,good,PASS,^flat_hold_slack_func_SS [0-9.]+ 0 PASS,flat_top.v,flat_block.spef,flat_case.sdc)
	$(call flat_case,spef_short,FAIL,^flat_unannotated_func_SS 8 0 FAIL,flat_top.v,flat_block_short.spef,flat_case.sdc)
	$(call flat_case,slice_missing,FAIL,^FLAT FAIL func SS: iq_top has no instance u_slice7,flat_top_slice_missing.v,flat_block.spef,flat_case.sdc)
	$(call flat_case,setup_missed,FAIL,^flat_setup_slack_func_SS -[0-9.]+ 0 FAIL,flat_top.v,flat_block.spef,flat_case_tight.sdc)
	$(call flat_case,spef_absent,FAIL,^FLAT FAIL func SS: cannot read .*absent.spef,flat_top.v,absent.spef,flat_case.sdc)
	$(call flat_case,mode_absent,FAIL,^FLAT FAIL func SS: cannot read .*absent.sdc,flat_top.v,flat_block.spef,absent.sdc)
	@if [ -s $(FLAT_BAD)/missed ]; then echo "check-flat-timing-bad: $$(wc -l < $(FLAT_BAD)/missed) cases not as expected"; exit 1; fi
	@echo "check-flat-timing-bad: every bad input was caught"
