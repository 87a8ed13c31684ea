ACCOUNT_DIR           ?= $(BUILD)/account
ACCOUNT_SLICE_RESULTS ?= $(BUILD)/flow_slice/orfs/results/asap7/iq_slice/base
ACCOUNT_TOP_RESULTS   ?= $(BUILD)/flow_top/results/asap7/iq_top/base

# Stage databases in flow order, each with the name that its new cells are
# counted under
ACCOUNT_STAGES := 1_synth:synthesis 3_place:placement 4_cts:cts 5_1_grt:grt 6_final:final

.PHONY: cell-account

# account_level LEVEL RESULTS: one table of the level's cells by class and by
# the stage that added them, stage after stage
define account_level
	@rm -f $(ACCOUNT_DIR)/$(1).txt $(ACCOUNT_DIR)/$(1)_*.names $(ACCOUNT_DIR)/$(1)_*.txt
	@earlier=; for pair in $(ACCOUNT_STAGES); do \
	  database=$${pair%%:*}; stage=$${pair##*:}; \
	  ACCOUNT_DB=$(2)/$$database.odb ACCOUNT_STAGE=$$stage ACCOUNT_EARLIER=$$earlier \
	  ACCOUNT_NAMES=$(ACCOUNT_DIR)/$(1)_$$stage.names ACCOUNT_REPORT=$(ACCOUNT_DIR)/$(1)_$$stage.txt \
	  $(LAYOUT) $(ROOT)/scripts/count_cells.tcl > $(ACCOUNT_DIR)/$(1)_$$stage.log 2>&1 \
	  && test -s $(ACCOUNT_DIR)/$(1)_$$stage.txt \
	  || { echo "cell-account: $(1) $$database failed, see $(ACCOUNT_DIR)/$(1)_$$stage.log"; exit 1; }; \
	  cat $(ACCOUNT_DIR)/$(1)_$$stage.txt >> $(ACCOUNT_DIR)/$(1).txt; \
	  earlier=$(ACCOUNT_DIR)/$(1)_$$stage.names; \
	done
	@grep -h "^unclassified" $(ACCOUNT_DIR)/$(1)_*.log || true
	@grep " placed " $(ACCOUNT_DIR)/$(1).txt

endef

# CELL ACCOUNT
# The account runs beside layout runs, so it takes two threads.
cell-account: FLOW_THREADS := 2
cell-account:
	@mkdir -p $(ACCOUNT_DIR)
	$(call account_level,slice,$(ACCOUNT_SLICE_RESULTS))
	$(call account_level,top,$(ACCOUNT_TOP_RESULTS))
