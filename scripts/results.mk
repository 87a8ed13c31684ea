# INPUTS
# The sign-off runs of both levels for both workloads, and the flat timing
# check. RESULTS_RUN labels every figure, and a level measured in another run
# takes its own label.
RESULTS_RUN       ?= unnamed
RESULTS_SLICE_RUN ?= $(RESULTS_RUN)
RESULTS_TOP_RUN   ?= $(RESULTS_RUN)
RESULTS_FLAT_RUN  ?= $(RESULTS_RUN)
RESULTS_SIGNOFF   ?= $(BUILD)/signoff
RESULTS_FLAT      ?= $(BUILD)/flat

.PHONY: results

# RESULTS DOCUMENT
# Written only when every report is there and every figure was read.
results:
	python3 $(ROOT)/scripts/results.py --root $(ROOT) --signoff $(RESULTS_SIGNOFF) --flat $(RESULTS_FLAT) \
		--slice-run '$(RESULTS_SLICE_RUN)' --top-run '$(RESULTS_TOP_RUN)' --flat-run '$(RESULTS_FLAT_RUN)' \
		--out $(ROOT)/doc/results.rst
