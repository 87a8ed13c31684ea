# Leuser-IQ build. Every result lands under build/.

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build
NUM_CORES ?= 8

.PHONY: all ci model slice top signoff clean top-early

all: slice top

include tools/tools.mk
-include model/model.mk
-include flow/iq_slice/slice.mk
-include flow/iq_top/top.mk
-include flow/eco.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/account.mk
-include scripts/results.mk

clean:
	rm -rf $(BUILD)/*

# LANDING CHECKS
ci:
	scripts/ci.sh

# SIGN-OFF OF EVERY LEVEL, FROM A CLEAN CHECKOUT
signoff:
	scripts/signoff.sh

# EARLY SIGN-OFF OF THE TOP
# Constraints of both modes against the synthesized top, with the slices as
# black boxes until their views exist.
top-early: top-synth
	signoff run signoff/iq_top.toml -D budget=early --early $(BUILD)/flow_top/synth/iq_top.v --out $(BUILD)/flow_top/early
