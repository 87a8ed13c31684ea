# Leuser-IQ build. Every result lands under build/.

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build
NUM_CORES ?= 8

.PHONY: all test model slice top signoff clean

all: slice top

include tools/tools.mk
-include model/model.mk
-include flow/iq_slice/slice.mk
-include flow/iq_top/top.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
