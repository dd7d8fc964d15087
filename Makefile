# ============================================================================
# Makefile  Build, test and sign-off of the block
# ============================================================================

SHELL   := /bin/bash
TOP     := kiviuq_lzwd
STREAMS ?= 7
BUILD   := build
PYTHON  ?= python3
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all test ci model cases sim lint synth floorplan place cts route final \
        signoff signoff-early check-floorplan views picture clean

all: place

# ----------------------------------------------------------------------------
# Tool and flow includes
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/sim
