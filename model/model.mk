# MODELS
MODEL_DIR     := $(ROOT)/model
MODEL_BUILD   := $(BUILD)/model
MURPHI_MODELS := iq_messages iq_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MESSAGE_FAULTS  := 1 2 3 4 5 6 7
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1

.PHONY: model model-murphi model-python model-faults
.SECONDARY:

model: model-murphi model-python

model-murphi: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier finishes in time, exits 0 and reports no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	/usr/bin/time -f "%e s wall" -o $(MODEL_BUILD)/$*.time timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; echo "$*: failed or unfinished"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no clean result"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/$*: /" | tee $@
	@cat $(MODEL_BUILD)/$*.time

model-python:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest -v test_iq_model

# Every fault variant must fail, or the property that guards its rule is not being checked.
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for pair in $(foreach f,$(MESSAGE_FAULTS),iq_messages:$(f)) $(foreach f,$(PIPELINE_FAULTS),iq_pipeline:$(f)); do \
	  name=$${pair%%:*}; fault=$${pair##*:}; base=$(MODEL_BUILD)/faults/$${name}_fault$$fault; \
	  sed -E "s/^( *FAULT: *)0;/\1$$fault;/" $(MODEL_DIR)/murphi/$$name.m > $$base.m; \
	  grep -Eq "^ *FAULT: *$$fault;" $$base.m || { echo "$$name: fault $$fault not set"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc -std=gnu11 -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then echo "$$name fault $$fault: passed, expected a failure"; exit 1; fi; \
	  grep -q "error(s) found" $$base.log || { echo "$$name fault $$fault: unfinished"; exit 1; }; \
	  message=$$(grep -A2 'error trace for' $$base.log | sed -n 3p); \
	  [ -n "$$message" ] || message=$$(grep -m1 'violated' $$base.log || true); \
	  [ -n "$$message" ] || { echo "$$name fault $$fault: no property failed, only a cover point"; exit 1; }; \
	  steps=$$(grep -c '^Rule' $$base.log || true); \
	  echo "$$name fault $$fault:$$message ($$steps steps)"; \
	done
