# =============================================================================
# tools.mk  Synthesis and equivalence rules
# =============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
PYTHON  ?= python3

# The layout flow runs the router as its OpenROAD executable
PNR_EXE ?= $(shell command -v $(LAYPNR))

# Per-net layer ranges, which OpenROAD lacks, are the router's own command
export NET_LAYERS_TCL := $(abspath tools/net_layers.tcl)

BUILD     ?= build
TECH_DIR  := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth

include flow/margins.mk
include $(TECH_DIR)/cells.mk

# With ECO=1 synthesis reads the patched copy of the RTL that flow/eco.mk
# writes.
ifeq ($(ECO),1)
SYNTH_RTL_DIR := $(ECO_SOURCE)/rtl
else
SYNTH_RTL_DIR := rtl
endif
RTL_FILES     := $(sort $(wildcard $(SYNTH_RTL_DIR)/*.sv))
SYNTH_SDC     := constraints/kiviuq_lzwd.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/kiviuq_lzwd.v

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

# The macros are those that the layout settings name. Like the stream count,
# they are kept in a file that changes only when they do, so that a change
# elsewhere in the settings does not redo the cell lists and synthesis.
BLOCK_MACROS := $(shell sed -n -e 's/^export DICT_MACRO *= *//p' -e 's/^export STACK_MACRO *= *//p' flow/config.mk)

# So are the block's own removals and their reason.
BLOCK_DONT_USE := $(shell sed -n -e 's/^BLOCK_DONT_USE_CELLS *= *//p' flow/config.mk)
BLOCK_DONT_USE_REASON := $(shell sed -n -e 's/^BLOCK_DONT_USE_REASON *= *//p' flow/config.mk)
BLOCK_CELLS := $(BLOCK_MACROS) $(foreach pattern,$(BLOCK_DONT_USE),$(pattern):$(BLOCK_DONT_USE_REASON))

$(TECH_DIR)/macros.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(BLOCK_CELLS)' | cmp -s - $@ || echo '$(BLOCK_CELLS)' > $@

$(TECH_DIR)/cells.mk $(TECH_DIR)/dont_use.txt &: flow/tech_setup.py $(TECH_DIR)/macros.txt
	$(PYTHON) flow/tech_setup.py --out $(TECH_DIR) $(addprefix --macro ,$(BLOCK_MACROS)) \
	  $(foreach pattern,$(BLOCK_DONT_USE),--dont-use '$(pattern):$(BLOCK_DONT_USE_REASON)')

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_ENV = SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
            SYNTH_LEF_FILES="$(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" \
            DONT_USE_FILE=$(TECH_DIR)/dont_use.txt \
            SYNTH_RTL_DIR=$(SYNTH_RTL_DIR) \
            SYNTH_GUARD_PS=$(SYNTH_GUARD_PS)

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl flow/layer_rc.tcl flow/margins.mk \
               $(TECH_DIR)/cells.mk $(TECH_DIR)/dont_use.txt

.PHONY: synth synth-trial equiv FORCE

synth: $(SYNTH_NETLIST)

# The stream count is a make variable, so its last value is kept in a file
# that changes only when the count does.
$(SYNTH_DIR)/streams.txt: FORCE
	@mkdir -p $(@D)
	@echo $(STREAMS) | cmp -s - $@ || echo $(STREAMS) > $@

# So is the core clock's period, which the grade's settings give.
$(SYNTH_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD_PS) | cmp -s - $@ || echo $(CORE_PERIOD_PS) > $@

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_DIR)/streams.txt $(SYNTH_DIR)/period.txt
	@rm -f $@
	@echo "synthesis of kiviuq_lzwd at STREAMS = $(STREAMS), core clock $(CORE_PERIOD_PS) ps, log $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(STREAMS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|synth.tcl:' $(SYNTH_DIR)/synth.log

# Cell counts and unit sizes at each stream count the specification allows
TRIAL_STREAMS ?= 5 6 7 8

synth-trial: $(SYNTH_INPUTS)
	@for streams in $(TRIAL_STREAMS); do \
	    out=$(SYNTH_DIR)/trial/streams_$$streams; \
	    mkdir -p $$out/units; \
	    $(SYNTH_ENV) $(GATESYN) tools/synth.tcl $$out $$streams > $$out/synth.log 2>&1 \
	        || { tail -20 $$out/synth.log; exit 1; }; \
	    $(SYNTH_ENV) $(GATESYN) tools/synth.tcl $$out/units $$streams units > $$out/units/synth.log 2>&1 \
	        || { tail -20 $$out/units/synth.log; exit 1; }; \
	    grep -E 'FLOW-040|synth.tcl:' $$out/synth.log; \
	done

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# NETLIST is proved against the RTL at STREAMS, guided by the synthesis
# stages. A netlist from the layout has its scan chains stitched, so give
# EQUIV_LAYOUT=1 EQUIV_WITHOUT=scan_out: scan_out is then compared on
# neither side, and the layout's tap and filler cells are left out.
NETLIST       ?= $(SYNTH_NETLIST)
EQUIV_LAYOUT  ?= 0
EQUIV_WITHOUT ?=
EQUIV_DIR      = $(shell realpath -m $(SYNTH_DIR))/equiv

equiv: $(NETLIST)
	@echo "equivalence of $(NETLIST) with the RTL at STREAMS = $(STREAMS), in $(EQUIV_DIR)"
	@$(PYTHON) tools/eqcheck_job.py --dir $(EQUIV_DIR) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	    --libs $(SYNTH_LIB_FILES) $(addprefix --without ,$(EQUIV_WITHOUT)) \
	    $(if $(filter 1,$(EQUIV_LAYOUT)),--layout)
	@cd $(EQUIV_DIR) && $(GATESYN) ref --top kiviuq_lzwd -G STREAMS=$(STREAMS) \
	    $(addprefix --lib ,$(SYNTH_LIB_FILES)) $(addprefix --remove-port ,$(EQUIV_WITHOUT)) \
	    -o in/ref.v --findings in/ref.findings $(abspath $(RTL_FILES)) > ref.log 2>&1 \
	    || { tail -20 ref.log; exit 1; }
	@cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E 'Verdict|why' eqcheck.out | tail -3; \
	    test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status, see $(EQUIV_DIR)"; exit 1; }

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Command template of scripts/scan_shift.py: zero-delay netlist simulation
SCAN_SIM = $(POPPY) sim -nospecify --threads {threads} -f {files} --top {top}

# Four-state simulation of a source list: $(call SIM_RUN,LIST,TOPS). Cell
# models run without their specify blocks. Plusargs may follow the call.
SIM_THREADS ?= 4
SIM_RUN      = $(POPPY) sim -f $(1) $(addprefix --top ,$(2)) --threads $(SIM_THREADS) -nospecify
