# ============================================================================
# Makefile  Build, test and sign-off of the block
# ============================================================================

SHELL   := /bin/bash
TOP     := kiviuq_lzwd
STREAMS ?= 7
GRADE   ?= 850mhz
ECO     ?= 0
BUILD   := build/$(GRADE)
ECO_SOURCE := build/eco/src
PYTHON  ?= python3
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all test ci model cases sim lint synth floorplan place cts route final \
        signoff signoff-early check-floorplan views picture clean

all: place

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Each grade has its own settings file and build folder. The settings file
# gives the core clock's period, the sign-off configuration and the layout
# settings in which the grade differs from the other.
GRADES         := 850mhz 1ghz
GRADE_SETTINGS := flow/grade_$(GRADE).mk

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of: $(GRADES))
endif

include $(GRADE_SETTINGS)
export GRADE

# ECO=1 selects the release 1.4 layout: the grade's release 1.3 layout in
# build/GRADE with the reverse_bits patch applied by flow/eco.mk, built in
# build/GRADE/eco from the patched RTL and signed off by its own
# configuration.
ifeq ($(ECO),1)
BASE_BUILD     := $(BUILD)
BUILD          := $(BUILD)/eco
SIGNOFF_CONFIG := $(ECO_SIGNOFF_CONFIG)
else ifneq ($(ECO),0)
$(error ECO must be 0 or 1)
endif
export ECO
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'print($(CORE_PERIOD_PS) / 1000)')

SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT  := $(BUILD)/signoff/$(SIGNOFF_NAME)
export SIGNOFF_CONFIG SIGNOFF_OUT

# ----------------------------------------------------------------------------
# Tool and flow includes
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/streams.mk
include scripts/timing.mk
include scripts/views.mk

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Testbench in the simulator
# ----------------------------------------------------------------------------

RUN ?= workload

sim:
	$(call SIM_RUN,tb/kiviuq_lzwd_tb.f,kiviuq_lzwd_tb) +test=$(RUN) +period_ns=$(CORE_PERIOD_NS)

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
# Scan chains of a stage database
# ----------------------------------------------------------------------------

SCAN_STAGE  ?= final
SCAN_DB     := $(FLOW_DIR)/$(SCAN_STAGE)/kiviuq_lzwd.odb
SCAN_DIR     = $(BUILD)/scan/$(SCAN_STAGE)
SCAN_CHAINS  = $(FLOW_DIR)/reports/asap7/kiviuq_lzwd/base/scan_chains.txt
SCAN_CELLS   = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MODELS  = tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x128.sv tb/models/AO22x1_ASAP7_75t_R.sv

.PHONY: check-scan
check-scan:
	@mkdir -p $(SCAN_DIR)
	@SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) $(PNR_EXE) -no_init -exit scripts/scan_check.tcl \
	    > $(SCAN_DIR)/scan_check.log 2>&1; status=$$?; tail -1 $(SCAN_DIR)/scan_check.log; \
	    test $$status -eq 0 || { grep -v ' pass$$' $(SCAN_DIR)/scan_check.log | tail -20; exit 1; }
	@STAGE_DB=$(SCAN_DB) STAGE_NETLIST=$(SCAN_DIR)/kiviuq_lzwd.v $(PNR_EXE) -no_init -exit \
	    scripts/save_netlist.tcl > $(SCAN_DIR)/save_netlist.log 2>&1
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DIR)/kiviuq_lzwd.v --chains $(SCAN_CHAINS) \
	    --cells $(SCAN_CELLS) --models $(SCAN_MODELS) --work $(SCAN_DIR)/shift --simulator '$(SCAN_SIM)' \
	    > $(SCAN_DIR)/scan_shift.txt; status=$$?; tail -1 $(SCAN_DIR)/scan_shift.txt; \
	    test $$status -eq 0 || { grep -v ' pass ' $(SCAN_DIR)/scan_shift.txt | tail -20; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks on the final layout. Each check runs to its end and
# the summary counts them; a failure is listed in signoff/pending with its
# figure until it is closed.
FINAL_DEF     := $(FLOW_DIR)/final/kiviuq_lzwd.def
FINAL_NETLIST := $(FLOW_DIR)/final/kiviuq_lzwd.v

# make signoff builds and signs off both grades, one after the other, from
# a clean checkout. Each grade's release 1.3 layout is rebuilt and checked
# against its released DEF, the ECO is applied, and the result is signed
# off. The layouts are built with the 8 threads that the released DEFs were
# built with, and sign-off runs 8 jobs. Two sign-offs at 8 jobs each side
# by side ran out of the machine's 47 GB in run 12, so the grades never run
# at once. make signoff-grade does one grade, and make signoff-base signs
# off the release 1.3 layout itself.
SIGNOFF_GRADES  := 850mhz 1ghz
LAYOUT_THREADS  := 8
SIGNOFF_JOBS    := 8
export SIGNOFF_JOBS

# This make has read the default grade's settings and exports them, and a
# setting that only one grade gives would reach the other grade's make. In
# run 13 the 850 MHz grade's ECO_PORT_BUFFERS moved the 1 GHz grade's
# sideband buffers, so each grade's make starts without any of them.
GRADE_EXPORTS := $(sort $(shell sed -n 's/^export  *\([A-Z_0-9]*\).*/\1/p' flow/grade_*.mk))
GRADE_ENV     := env $(addprefix -u ,$(GRADE_EXPORTS))

.PHONY: signoff-grade signoff-base signoff-eco
signoff:
	@failed=; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "==== sign-off of the $$grade grade, $$(date -u +%FT%TZ)"; \
	  $(GRADE_ENV) $(MAKE) --no-print-directory signoff-grade GRADE=$$grade THREADS=$(LAYOUT_THREADS) \
	    || failed="$$failed $$grade"; \
	done; \
	echo "==== end, $$(date -u +%FT%TZ)"; \
	test -z "$$failed" || { echo "signoff: failed grades:$$failed"; exit 1; }

signoff-grade:
	$(MAKE) --no-print-directory eco-base ECO=0
	$(MAKE) --no-print-directory eco-source ECO=0
	$(MAKE) --no-print-directory signoff-eco ECO=1

signoff-eco: final
	@test "$(ECO)" = 1 || { echo "signoff-eco: run it with ECO=1"; exit 1; }
	BUILD=$(BUILD) bash scripts/signoff.sh

signoff-base: final
	@test "$(ECO)" = 0 || { echo "signoff-base: run it with ECO=0"; exit 1; }
	BUILD=$(BUILD) bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Hand-off documentation
# ----------------------------------------------------------------------------

# The pin map of the integration notes, from a final DEF. DOC_RUN names the
# run and commit that made the DEF, as the notes cite them.
.PHONY: pin-table
pin-table:
	@test -n "$(DOC_RUN)" || { echo "pin-table: give DOC_RUN, the run and commit of $(FINAL_DEF)"; exit 1; }
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --sdc $(FLOW_SDC) --run "$(DOC_RUN)" \
	  --output doc/pin_table.rst

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/sim
