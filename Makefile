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
include scripts/checks.mk
include scripts/timing.mk

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------

PLACED_NETLIST := $(BUILD)/flow/place/kiviuq_lzwd.v

$(PLACED_NETLIST): $(BUILD)/flow/place/kiviuq_lzwd.odb scripts/save_netlist.tcl
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR_EXE) -no_init -exit scripts/save_netlist.tcl \
	  > $(BUILD)/flow/place/save_netlist.log 2>&1

.PHONY: equiv-place
equiv-place: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST) EQUIV_LAYOUT=1 \
	  EQUIV_WITHOUT=scan_out EQUIV_DIR=$(shell realpath -m $(BUILD))/flow/place/equiv

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/sim
