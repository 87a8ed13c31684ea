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

.PHONY: handoff handoff-top-views handoff-views-check handoff-slice-views-check handoff-views-bad-inputs chains chains-check chains-bad-inputs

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
# The model's writer goes first; the typical session writes the abstract too.
HANDOFF_TOP_WRITTEN := $(HANDOFF_TOP_VIEWS)/written
MODEL_TABLES        := python3 $(ROOT)/scripts/model_tables.py

$(HANDOFF_TOP_WRITTEN):
	mkdir -p $@

$(HANDOFF_TOP_WRITTEN)/iq_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS)/iq_top_%.spef $(ROOT)/flow/iq_top/views.tcl $(ROOT)/flow/iq_top/model_constraints.tcl \
		$(ROOT)/constraints/iq_top_func.sdc $(ROOT)/constraints/derates.sdc | $(HANDOFF_TOP_WRITTEN)
	rm -f $@.part
	TOP_VIEW_DB=$(HANDOFF_TOP_DB) TOP_VIEW_LIBERTY='$(call handoff_libs,$*)' \
	TOP_VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/iq_top_$*.spef TOP_VIEW_SDC_FILE=$(ROOT)/constraints/iq_top_func.sdc \
	TOP_VIEW_CORNER=$* TOP_VIEW_LIB=$@.part $(if $(filter typ,$*),TOP_VIEW_LEF=$(HANDOFF_TOP_VIEWS)/iq_top.lef) \
		$(LAYOUT) $(ROOT)/flow/iq_top/views.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@.part
	mv $@.part $@

$(HANDOFF_TOP_VIEWS)/iq_top.lef: $(HANDOFF_TOP_WRITTEN)/iq_top_typ.lib
	test -s $@

# The writer's input checks grow too slowly with the data port's slew on
# inputs with a long wire from pin to first cell (flow/iq_top/model_slews.tcl
# gives the cause). Every check table is filled instead with the timer's own
# margins at the table's index points, timed on the routed top at the corner,
# on the model's basis. The index keeps the writer's values and takes 120 ps
# besides, halfway along the writer's widest step below 160 ps, where a
# straight line across the step missed the timer by 2.4 ps. The writer
# leaves out the setup and hold of a falling scan_mode against the rising
# edge of clk_fabric, which the layout holds at the fabric clock mux; the
# timer's margins give them, and they are added on the template of that
# input's other checks against clk_fabric. The writer's other arcs and all
# else stay.
HANDOFF_MODEL_ADDED_SLEWS ?= 120

$(HANDOFF_TOP_WRITTEN)/iq_top_%.points: $(HANDOFF_TOP_WRITTEN)/iq_top_%.lib $(ROOT)/scripts/model_tables.py $(ROOT)/scripts/handoff.mk
	$(MODEL_TABLES) points $< $@.part --add $(HANDOFF_MODEL_ADDED_SLEWS)
	mv $@.part $@

$(HANDOFF_TOP_WRITTEN)/iq_top_%.margins: $(HANDOFF_TOP_WRITTEN)/iq_top_%.points $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS)/iq_top_%.spef \
		$(ROOT)/flow/iq_top/model_slews.tcl $(ROOT)/flow/iq_top/model_constraints.tcl \
		$(ROOT)/constraints/iq_top_func.sdc $(ROOT)/constraints/derates.sdc
	rm -f $@
	TOP_VIEW_DB=$(HANDOFF_TOP_DB) TOP_VIEW_LIBERTY='$(call handoff_libs,$*)' \
	TOP_VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/iq_top_$*.spef TOP_VIEW_SDC_FILE=$(ROOT)/constraints/iq_top_func.sdc \
	TOP_VIEW_CORNER=$* TOP_VIEW_MODEL_POINTS=$< TOP_VIEW_MARGINS=$@ \
		$(LAYOUT) $(ROOT)/flow/iq_top/model_slews.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@

$(HANDOFF_TOP_VIEWS)/iq_top_%.lib: $(HANDOFF_TOP_WRITTEN)/iq_top_%.lib $(HANDOFF_TOP_WRITTEN)/iq_top_%.margins $(ROOT)/scripts/model_tables.py
	$(MODEL_TABLES) tables $< $(HANDOFF_TOP_WRITTEN)/iq_top_$*.points $(HANDOFF_TOP_WRITTEN)/iq_top_$*.margins $@ >$@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log

# Kept after the run, so that a later run does not write them again
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_TOP_WRITTEN)/iq_top_$(corner),.lib .points .margins))

HANDOFF_TOP_MADE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_VIEWS)/iq_top_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).lib) \
	$(HANDOFF_TOP_VIEWS)/iq_top.lef

handoff-top-views: $(HANDOFF_TOP_MADE)

# TOP VIEWS AGAINST THE LAYOUT
# The timing model is held to the port times of the routed top, read on the
# model's own basis in a session per corner: at the constraints' port
# conditions, and at four points between the tables' index values (clock
# port slew/data port slew/external load, in ps and fF). The first point is also
# an index point of the check tables, which are filled from the timer there,
# so at that point it judges their assembly (pins, edges, rise and fall) and
# the writer's other arcs. The abstract is held to the top's GDS.
HANDOFF_CHECK_DIR    ?= $(BUILD)/handoff_check
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_LAYER_MAP    ?= $(HANDOFF_KIT)/KLayout/asap7.lyt
HANDOFF_MODEL_POINTS ?= 0/0/4 30/30/20 60/60/10 100/140/40 200/200/40
COMPARE_VIEWS        := python3 $(ROOT)/scripts/compare_views.py

# The tolerance covers linear interpolation over one index interval of the
# model's tables and the 0.01 ps of its figures. Its share of the figure is
# for the long delays at SS, where the same error grows with the delay.
HANDOFF_MODEL_TOLERANCE := --tolerance-ps 2 --tolerance-percent 0.5

$(HANDOFF_CHECK_DIR)/%: FLOW_THREADS = $(HANDOFF_THREADS)

$(HANDOFF_CHECK_DIR):
	mkdir -p $@

# The port times are timed again when this file changes, since it sets the
# points.
$(HANDOFF_CHECK_DIR)/iq_top_%.times: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS)/iq_top_%.spef \
		$(ROOT)/flow/iq_top/compare_model.tcl $(ROOT)/flow/iq_top/model_constraints.tcl $(ROOT)/constraints/iq_top_func.sdc \
		$(ROOT)/constraints/derates.sdc $(ROOT)/scripts/handoff.mk | $(HANDOFF_CHECK_DIR)
	rm -f $@
	TOP_VIEW_DB=$(HANDOFF_TOP_DB) TOP_VIEW_LIBERTY='$(call handoff_libs,$*)' \
	TOP_VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/iq_top_$*.spef TOP_VIEW_SDC_FILE=$(ROOT)/constraints/iq_top_func.sdc \
	TOP_VIEW_CORNER=$* TOP_VIEW_POINTS='$(HANDOFF_MODEL_POINTS)' TOP_VIEW_TIMES=$@ \
		$(LAYOUT) $(ROOT)/flow/iq_top/compare_model.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@

HANDOFF_CHECK_TIMES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/iq_top_$(corner).times)

# views_model NAME, LIBERTY, TIMES, CORNER and views_abstract NAME, LEF, GDS:
# one comparison, whose report goes to the check folder
views_model = $(COMPARE_VIEWS) model --liberty $(2) --times $(3) --corner $(4) $(HANDOFF_MODEL_TOLERANCE) \
	--report $(HANDOFF_CHECK_DIR)/$(1).txt --name $(1)
views_abstract = $(COMPARE_VIEWS) abstract --lef $(2) --gds $(3) --layer-map $(HANDOFF_LAYER_MAP) \
	--report $(HANDOFF_CHECK_DIR)/$(1).txt --name $(1)

# Every comparison runs before the result is judged, so one report shows all
# misses. The report is collected with the views only once all have passed.
$(HANDOFF_CHECK_DIR)/iq_top_views.txt: $(HANDOFF_CHECK_TIMES) $(HANDOFF_TOP_VIEWS)/iq_top.lef $(HANDOFF_TOP_GDS) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).lib) $(ROOT)/scripts/compare_views.py
	rm -f $@ $@.part $(foreach name,$(foreach corner,$(HANDOFF_CORNERS),model_$(corner)) abstract,$(HANDOFF_CHECK_DIR)/$(name).txt)
	$(foreach corner,$(HANDOFF_CORNERS),$(call views_model,model_$(corner),$(HANDOFF_TOP_VIEWS)/iq_top_$(corner).lib,$(HANDOFF_CHECK_DIR)/iq_top_$(corner).times,$(corner)) >/dev/null || true; )
	$(call views_abstract,abstract,$(HANDOFF_TOP_VIEWS)/iq_top.lef,$(HANDOFF_TOP_GDS)) >/dev/null || true
	cat $(foreach name,$(foreach corner,$(HANDOFF_CORNERS),model_$(corner)) abstract,$(HANDOFF_CHECK_DIR)/$(name).txt) > $@.part
	grep -E '^VIEWS (PASS|FAIL)' $@.part
	test $$(grep -c '^VIEWS PASS' $@.part) -eq $(words $(HANDOFF_CORNERS) abstract) || \
		{ grep -m 20 '^MISS' $@.part; echo "views against the layout: FAIL, see $@.part"; exit 1; }
	mv $@.part $@
	@echo "views against the layout: PASS"

handoff-views-check: $(HANDOFF_CHECK_DIR)/iq_top_views.txt

# SLICE MODEL AGAINST THE LAYOUT
# The slice's timing model, written by its own flow (make slice-views), held
# to the routed slice in the same way and at the same points: one corner a
# session with the slice's final database and SPEF, on the basis on which its
# model is written (flow/iq_slice/model_constraints.tcl). The top's sign-off
# reads this model at every slice, and flat timing does not. Not part of
# make handoff.
HANDOFF_SLICE_DB ?= $(HANDOFF_SLICE_RESULTS)/6_final.odb

$(HANDOFF_CHECK_DIR)/iq_slice_%.times: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_RESULTS)/iq_slice_%.spef \
		$(ROOT)/flow/iq_top/compare_model.tcl $(ROOT)/flow/iq_slice/model_constraints.tcl \
		$(wildcard $(ROOT)/constraints/iq_slice_*.sdc) $(ROOT)/constraints/derates.sdc $(ROOT)/scripts/handoff.mk | $(HANDOFF_CHECK_DIR)
	rm -f $@
	VIEW_BASIS=$(ROOT)/flow/iq_slice/model_constraints.tcl TOP_VIEW_DB=$(HANDOFF_SLICE_DB) \
	TOP_VIEW_LIBERTY='$(call handoff_cell_libs,$(call handoff_kit_corner,$*))' \
	TOP_VIEW_SPEF=$(HANDOFF_SLICE_RESULTS)/iq_slice_$*.spef TOP_VIEW_SDC_FILE=$(ROOT)/constraints/iq_slice_func.sdc \
	TOP_VIEW_CORNER=$* TOP_VIEW_POINTS='$(HANDOFF_MODEL_POINTS)' TOP_VIEW_TIMES=$@ \
		$(LAYOUT) $(ROOT)/flow/iq_top/compare_model.tcl >$@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@

$(HANDOFF_CHECK_DIR)/iq_slice_views.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/iq_slice_$(corner).times \
		$(HANDOFF_SLICE_RESULTS)/iq_slice_$(corner).lib) $(ROOT)/scripts/compare_views.py
	rm -f $@ $@.part $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/slice_model_$(corner).txt)
	$(foreach corner,$(HANDOFF_CORNERS),$(call views_model,slice_model_$(corner),$(HANDOFF_SLICE_RESULTS)/iq_slice_$(corner).lib,$(HANDOFF_CHECK_DIR)/iq_slice_$(corner).times,$(corner)) >/dev/null || true; )
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/slice_model_$(corner).txt) > $@.part
	grep -E '^VIEWS (PASS|FAIL)' $@.part
	test $$(grep -c '^VIEWS PASS' $@.part) -eq $(words $(HANDOFF_CORNERS)) || \
		{ grep -m 20 '^MISS' $@.part; echo "slice model against the layout: FAIL, see $@.part"; exit 1; }
	mv $@.part $@
	@echo "slice model against the layout: PASS"

handoff-slice-views-check: $(HANDOFF_CHECK_DIR)/iq_slice_views.txt

# BAD VIEWS
# The model cases are small files in tests/cases: a model and the times that
# match it, and copies of the model edited by the rule. The check tables'
# filling gets the same model with margins for its points, whole, with a
# line missing and without its end line, and with points that have an added
# slew, on which the margins were not timed, and with a check that the model
# lacks, once of an input against a clock that the model checks it against
# (added) and once of an input that the model does not check (refused).
# The abstract cases are
# copies of the top's own abstract, edited, against its own GDS. The good
# case of each must pass, and each bad one must fail with the line named.
VIEWS_BAD   := $(HANDOFF_CHECK_DIR)/bad
VIEWS_CASES := $(ROOT)/tests/cases

# views_case NAME, PASS|FAIL, PATTERN, COMMAND
define views_case
	@$(4) > $(VIEWS_BAD)/$(1).log 2>&1; \
	if [ $$? -eq 0 ]; then outcome=PASS; else outcome=FAIL; fi; \
	if [ $$outcome = $(2) ] && grep -q -E '$(3)' $(VIEWS_BAD)/$(1).log; then \
	  echo "as expected $(1): $$(grep -m1 -E '$(3)' $(VIEWS_BAD)/$(1).log)"; \
	else \
	  echo "NOT AS EXPECTED $(1): $$outcome, see $(VIEWS_BAD)/$(1).log"; echo $(1) >> $(VIEWS_BAD)/missed; \
	fi

endef

views_bad_model = $(call views_model,bad/$(1),$(VIEWS_BAD)/$(1).lib,$(if $(2),$(2),$(VIEWS_CASES)/views_model.times),slow)
views_bad_abstract = $(call views_abstract,bad/$(1),$(VIEWS_BAD)/$(1).lef,$(HANDOFF_TOP_GDS))

handoff-views-bad-inputs: $(HANDOFF_TOP_VIEWS)/iq_top.lef $(HANDOFF_TOP_GDS)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)

	@cp $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/model_good.lib
	@cp $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/model_extra_arc.lib
	@sed 's/"770.00,810.00"/"780.00,820.00"/' $(VIEWS_CASES)/views_model.lib > $(VIEWS_BAD)/model_late.lib
	@sed '/pin("ready_in")/,/^    }$$/d' $(VIEWS_CASES)/views_model.lib > $(VIEWS_BAD)/model_pin_missing.lib
	@head -n 60 $(VIEWS_CASES)/views_model.lib > $(VIEWS_BAD)/model_cut.lib
	@cp $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/times_cut.lib
	@sed '/^done$$/i setup 0 ready_in clk rise rise 10.000' $(VIEWS_CASES)/views_model.times > $(VIEWS_BAD)/extra_arc.times
	$(call views_case,model_good,PASS,^VIEWS PASS bad/model_good$$,$(call views_bad_model,model_good))
	$(call views_case,model_late,FAIL,^MISS point 0: delay_max data_out\[1\] from clk rise. rise: model 788.00 ps. layout 778.40 ps,$(call views_bad_model,model_late))
	$(call views_case,model_pin_missing,FAIL,^MISS port ready_in of the layout is not in the model,$(call views_bad_model,model_pin_missing))
	$(call views_case,model_extra_arc,FAIL,^MISS point 0: setup ready_in from clk rise. rise is on the layout and not in the model,$(call views_bad_model,model_extra_arc,$(VIEWS_BAD)/extra_arc.times))
	$(call views_case,model_cut,FAIL,^MISS cannot compare: .*model_cut.lib:[0-9]+: file ends early,$(call views_bad_model,model_cut))
	$(call views_case,times_cut,FAIL,^MISS cannot compare: .*views_model_cut.times: no end line,$(call views_bad_model,times_cut,$(VIEWS_CASES)/views_model_cut.times))
	@sed '/^port clk clock$$/a port VDD power' $(VIEWS_CASES)/views_model.times > $(VIEWS_BAD)/supply.times
	@sed 's/^port clk clock$$/port clk sideways/' $(VIEWS_CASES)/views_model.times > $(VIEWS_BAD)/direction.times
	$(call views_case,times_supply,PASS,^supply ports of the layout. not compared: VDD$$,$(call views_bad_model,model_good,$(VIEWS_BAD)/supply.times))
	$(call views_case,times_direction,FAIL,^MISS cannot compare: .*direction.times:2: unread line: port clk sideways,$(call views_bad_model,model_good,$(VIEWS_BAD)/direction.times))
	$(call views_case,model_absent,FAIL,^MISS cannot compare: .*No such file.*model_absent.lib,$(call views_bad_model,model_absent))

	@$(MODEL_TABLES) points $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points > $(VIEWS_BAD)/tables_points.log 2>&1 || \
		{ echo "NOT AS EXPECTED tables_points: see $(VIEWS_BAD)/tables_points.log"; echo tables_points >> $(VIEWS_BAD)/missed; }
	@sed '/^setup 3 data_in\[1\] clk rise fall /d' $(VIEWS_CASES)/model_tables.margins > $(VIEWS_BAD)/tables_missing.margins
	@sed '/^done$$/d' $(VIEWS_CASES)/model_tables.margins > $(VIEWS_BAD)/tables_cut.margins
	@$(MODEL_TABLES) points $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables_added.points --add 20 > $(VIEWS_BAD)/tables_added_points.log 2>&1 || \
		{ echo "NOT AS EXPECTED tables_added_points: see $(VIEWS_BAD)/tables_added_points.log"; echo tables_added_points >> $(VIEWS_BAD)/missed; }
	@awk '{ print } /^point / { print "setup " $$2 " data_in[1] clk fall fall 20.000" }' $(VIEWS_CASES)/model_tables.margins > $(VIEWS_BAD)/tables_added_arc.margins
	@awk '{ print } /^point / { print "hold " $$2 " ready_in clk rise rise 30.000" }' $(VIEWS_CASES)/model_tables.margins > $(VIEWS_BAD)/tables_unchecked_input.margins
	$(call views_case,tables_good,PASS,^model tables: 8 check tables filled,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points $(VIEWS_CASES)/model_tables.margins $(VIEWS_BAD)/tables_good.lib)
	$(call views_case,tables_missing,FAIL,no margin for setup fall of data_in\[1\] from clk rise at point 3,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points $(VIEWS_BAD)/tables_missing.margins $(VIEWS_BAD)/tables_missing.lib)
	$(call views_case,tables_cut,FAIL,tables_cut.margins: no end line,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points $(VIEWS_BAD)/tables_cut.margins $(VIEWS_BAD)/tables_cut.lib)
	$(call views_case,tables_added_arc,PASS,^  added setup fall of data_in\[1\] from clk fall$$,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points $(VIEWS_BAD)/tables_added_arc.margins $(VIEWS_BAD)/tables_added_arc.lib)
	$(call views_case,tables_unchecked_input,FAIL,hold rise of ready_in from clk rise is timed. and the model has no check of ready_in against clk,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables.points $(VIEWS_BAD)/tables_unchecked_input.margins $(VIEWS_BAD)/tables_unchecked_input.lib)
	$(call views_case,tables_other_points,FAIL,model_tables.margins was timed on other points than .*tables_added.points,$(MODEL_TABLES) tables $(VIEWS_CASES)/views_model.lib $(VIEWS_BAD)/tables_added.points $(VIEWS_CASES)/model_tables.margins $(VIEWS_BAD)/tables_other_points.lib)

	@cp $(HANDOFF_TOP_VIEWS)/iq_top.lef $(VIEWS_BAD)/abstract_good.lef
	@awk '/^  PIN ld_hit\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %s %.3f %s %.3f ;", $$2, $$3 + 1, $$4, $$5 + 1) } \
	  /^  END ld_hit\[0\]$$/ { pin = 0 } { print }' $(HANDOFF_TOP_VIEWS)/iq_top.lef > $(VIEWS_BAD)/abstract_moved.lef
	@sed 's/^  \(PIN\|END\) scan_phase$$/  \1 scan_phase_out/' $(HANDOFF_TOP_VIEWS)/iq_top.lef > $(VIEWS_BAD)/abstract_renamed.lef
	@sed 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$$/  SIZE 210 BY \2 ;/' $(HANDOFF_TOP_VIEWS)/iq_top.lef > $(VIEWS_BAD)/abstract_wide.lef
	$(call views_case,abstract_good,PASS,^VIEWS PASS bad/abstract_good$$,$(call views_bad_abstract,abstract_good))
	$(call views_case,abstract_moved,FAIL,^MISS LEF pin ld_hit\[0\] on M[0-9] at .* is not inside its GDS pin shape,$(call views_bad_abstract,abstract_moved))
	$(call views_case,abstract_renamed,FAIL,^MISS GDS pin scan_phase on M[0-9] is not in the LEF,$(call views_bad_abstract,abstract_renamed))
	$(call views_case,gds_absent,FAIL,^MISS cannot compare: .*absent.gds,$(call views_abstract,bad/gds_absent,$(VIEWS_BAD)/abstract_good.lef,$(VIEWS_BAD)/absent.gds))
	$(call views_case,abstract_wide,FAIL,^MISS macro size 210.000 by 666.360 um differs from 202.014 by 666.360 um of the GDS cell,$(call views_bad_abstract,abstract_wide))
	@if [ -s $(VIEWS_BAD)/missed ]; then echo "handoff-views-bad-inputs: $$(wc -l < $(VIEWS_BAD)/missed) cases not as expected"; exit 1; fi
	@echo "handoff-views-bad-inputs: every bad view was caught"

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
	top:scan_def:$(CHAINS_DIR)/iq_top_scan.def:iq_top/iq_top_scan.def \
	top:views_check:$(HANDOFF_CHECK_DIR)/iq_top_views.txt:iq_top/iq_top_views.txt

# The top's GDS must hold the slice's own layout under all eight instances.
handoff: chains $(HANDOFF_TOP_MADE) $(HANDOFF_CHECK_DIR)/iq_top_views.txt
	python3 $(ROOT)/scripts/handoff_manifest.py --root $(ROOT) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
		--merged iq_top/iq_top.gds:iq_slice:8 $(HANDOFF_VIEWS)
