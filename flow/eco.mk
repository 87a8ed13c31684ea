# ECO
# The last layout stage of each level, after the final report and ahead of
# the GDS and the views. What misses a margin on the extracted 6_final.odb is
# repaired in place, and only the touched nets are routed again. A repaired
# database is written as 6_eco and then takes the place of 6_final (the
# layout before the ECO is kept as 6_pre_eco), so the GDS, the views, the
# sign-off and the project's checks read 6_final either way. 6_eco.stamp
# holds 6_eco after a repair, else 6_final. The figures before and after stand
# in eco/eco.txt of the level's build folder. ECO_HOLD_MARGIN and
# ECO_SETUP_MARGIN, in ps, replace the margins of the level's config.mk, and
# ECO_SETUP_ARGS and ECO_HOLD_ARGS add the layout tool's own repair options.
ECO_THREADS := 4
ECO_SCRIPT  := $(ROOT)/flow/common/eco.tcl
ECO_MARGINS  = $(if $(ECO_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)) \
	$(if $(ECO_SETUP_MARGIN),SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)) \
	ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'

# eco-stage FLOW RESULTS BUILD_DIR VIEWS
# Each corner and mode is measured in a session of its own, then each view is
# repaired in turn, and a repaired database is checked and measured again.
define eco-stage
	rm -rf $(3)/eco $(2)/6_eco.*
	mkdir -p $(3)/eco
	for corner in slow fast; do \
		for mode in func shift; do \
			$(1) ECO_STEP=measure ECO_TAG=before ECO_DB=$(2)/6_final.odb ECO_CORNER=$$corner \
				ECO_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_before_$${mode}_$$corner run > /dev/null || exit 1; \
		done; \
	done
	database=$(2)/6_final.odb; \
	for view in $(4); do \
		$(1) ECO_STEP=repair ECO_VIEW=$$view ECO_DB=$$database ECO_OUTPUT=$(2)/6_eco \
			RUN_LOG_NAME_STEM=6_eco_repair_$$view run || exit 1; \
		if [ -s $(2)/6_eco.odb ]; then database=$(2)/6_eco.odb; fi; \
	done
	if [ -s $(2)/6_eco.odb ]; then \
		$(1) ECO_STEP=check ECO_DB=$(2)/6_eco.odb RUN_LOG_NAME_STEM=6_eco_check run || exit 1; \
		cp $(2)/6_final.sdc $(2)/6_eco.sdc; \
		for corner in slow fast; do \
			for mode in func shift; do \
				$(1) ECO_STEP=measure ECO_TAG=after ECO_DB=$(2)/6_eco.odb ECO_CORNER=$$corner \
					ECO_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_after_$${mode}_$$corner run > /dev/null || exit 1; \
			done; \
		done; \
		cp $(3)/eco/after_slow.spef $(2)/6_eco.spef; \
	fi
	$(1) ECO_STEP=summary ECO_OUTPUT=$(2)/6_eco RUN_LOG_NAME_STEM=6_eco_summary run > /dev/null
	rm -f $(3)/eco/*.spef
	cat $(3)/eco/eco.txt
endef

# eco-promote RESULTS
# A repaired layout becomes the level's final one. Its GDS is streamed out
# afterwards by the level's own GDS target.
ECO_FILES := odb def v sdc spef

define eco-promote
	if [ "$$(cat $(1)/6_eco.stamp)" = 6_eco ]; then \
		for extension in $(ECO_FILES); do \
			cp $(1)/6_final.$$extension $(1)/6_pre_eco.$$extension && \
			cp $(1)/6_eco.$$extension $(1)/6_final.$$extension || exit 1; \
		done; \
		rm -f $(1)/6_final.gds $(1)/6_1_merged.gds; \
	fi
endef

.PHONY: slice-eco top-eco

# SLICE
# One repair with scan_en free covers both modes.
SLICE_ECO = $(SLICE_LATE_FLOW) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(ECO_SCRIPT) \
	ECO_SETTINGS=$(SLICE_DIR)/eco.tcl ECO_DIR=$(SLICE_BUILD)/eco ECO_STAMP=$(SLICE_RESULTS)/6_eco.stamp $(ECO_MARGINS)

slice-eco: | $(SLICE_RESULTS)/6_final.odb
	$(call eco-stage,$(SLICE_ECO),$(SLICE_RESULTS),$(SLICE_BUILD),func_free)
	$(call eco-promote,$(SLICE_RESULTS))

# TOP
# Each mode is repaired in a session of its own, functional first. The slices
# enter as macros with their timing views, so nothing inside them changes.
TOP_ECO = $(TOP_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(ECO_SCRIPT) \
	ECO_SETTINGS=$(TOP_FLOW_DIR)/eco.tcl ECO_DIR=$(TOP_BUILD)/eco ECO_STAMP=$(TOP_RESULTS)/6_eco.stamp $(ECO_MARGINS)

top-eco: | $(TOP_RESULTS)/6_final.odb
	$(call eco-stage,$(TOP_ECO),$(TOP_RESULTS),$(TOP_BUILD),func shift)
	$(call eco-promote,$(TOP_RESULTS))
