# =============================================================================
# checks.mk  Own checks of targets the sign-off does not measure
# =============================================================================

CHECKS_DIR         ?= $(BUILD)/checks

# Designs checked; empty leaves that one out
SLVT_NETLIST       ?= $(SYNTH_NETLIST)
SLVT_DEF           ?= $(BUILD)/flow/place/kiviuq_lzwd.def
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)
FOUR_STATE_DEF     ?=
POWER_NETLIST      ?= $(SYNTH_NETLIST)
POWER_DEF          ?=
POWER_SPEF         ?=
POWER_CORNER       ?= TT
CHECKS_OPENROAD    ?= openroad

.PHONY: check-slvt check-four-state check-idle-power check-walk-limit check-cell-lists check-clock-cells

# The simulator's command line comes from the tool include
define need_simulator
	@test -n '$(value SIM_RUN)' || { echo "SIM_RUN is not set: the tool include must give the simulator command"; exit 1; }
endef

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

check-slvt:
	@test -n "$(SLVT_NETLIST)$(SLVT_DEF)" || { echo "check-slvt: no netlist or DEF given"; exit 1; }
	@status=0; \
	for design in $(SLVT_NETLIST) $(SLVT_DEF); do \
	    $(PYTHON) scripts/slvt_share.py $$design || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

check-four-state:
	$(need_simulator)
	@status=0; \
	$(PYTHON) scripts/four_state.py --dir $(CHECKS_DIR)/four_state/rtl \
	    --simulate "$(call SIM_RUN,$(CHECKS_DIR)/four_state/rtl/files.f,four_state_top)" || status=1; \
	if [ -n "$(FOUR_STATE_NETLIST)" ]; then \
	    $(PYTHON) scripts/four_state.py --dir $(CHECKS_DIR)/four_state/netlist --netlist $(FOUR_STATE_NETLIST) \
	        --simulate "$(call SIM_RUN,$(CHECKS_DIR)/four_state/netlist/files.f,four_state_top)" || status=1; \
	fi; \
	if [ -n "$(FOUR_STATE_DEF)" ]; then \
	    $(PYTHON) scripts/four_state.py --dir $(CHECKS_DIR)/four_state/layout --def $(FOUR_STATE_DEF) --openroad $(CHECKS_OPENROAD) \
	        --simulate "$(call SIM_RUN,$(CHECKS_DIR)/four_state/layout/files.f,four_state_top)" || status=1; \
	fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# With POWER_DEF the netlist is written from the DEF, and wires come from
# POWER_SPEF or else from the placement estimate.
check-idle-power:
	$(need_simulator)
	@$(PYTHON) scripts/idle_power.py --dir $(CHECKS_DIR)/idle_power \
	    $(if $(POWER_DEF),--def $(POWER_DEF),--netlist $(POWER_NETLIST)) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --corner $(POWER_CORNER) --slow-libs "$(SLOW_LIB_FILES)" --openroad $(CHECKS_OPENROAD) \
	    --period-ns $(CORE_PERIOD_NS) \
	    --simulate "$(call SIM_RUN,$(CHECKS_DIR)/idle_power/files.f,kiviuq_lzwd_tb activity_window)"

# -----------------------------------------------------------------------------
# Walk limit
# -----------------------------------------------------------------------------

# Error E4 needs a corrupted dictionary, which no port can make, so its
# bench writes the dictionary macros' models directly.
WALK_DIR    := $(abspath $(CHECKS_DIR)/walk_limit)

# The bench runs on release 1.4.1's patched sources in the copy that make
# eco-source writes. WALK_SOURCE=. runs the frozen release 1.3 bench.
WALK_SOURCE ?= $(ECO_SOURCE)

check-walk-limit: $(if $(filter $(ECO_SOURCE),$(WALK_SOURCE)),eco-source)
	$(need_simulator)
	@mkdir -p $(WALK_DIR)
	@cd $(WALK_SOURCE) && $(call SIM_RUN,tb/walk_limit_tb.f,walk_limit_tb) > $(WALK_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(BENCH|walk of)' $(WALK_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS$$' $(WALK_DIR)/sim.log \
	    || { echo "check-walk-limit: simulator exit $$status, see $(WALK_DIR)/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

# The set-up script's own removals against the three kinds, and the block's
# lists against those with the block's removals added
CELLS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

check-cell-lists: $(TECH_DIR)/cells.mk
	@$(PYTHON) scripts/check_cell_lists.py --platform $(CELLS_PLATFORM) $(addprefix --macro ,$(BLOCK_MACROS)) \
	    $(foreach pattern,$(BLOCK_DONT_USE),--block-dont-use '$(pattern):$(BLOCK_DONT_USE_REASON)') \
	    --block-lists $(TECH_DIR)/cells.mk

# -----------------------------------------------------------------------------
# Clock cells
# -----------------------------------------------------------------------------

# Every cell on the clock nets of a DEF, none barred. The check then runs on
# a copy with one clock gate made SLVT, and must fail on exactly that cell.
# With CLOCK_GUARD_DB the flow's own guard is run on that database in the
# router and must stop on one clock cell made SLVT.
CLOCK_CELLS_DEF ?= $(BUILD)/flow/final/kiviuq_lzwd.def
CLOCK_GUARD_DB  ?=
CLOCK_CELLS_DIR := $(CHECKS_DIR)/clock_cells
CLOCK_CELLS_RUN  = $(PYTHON) scripts/clock_cells.py --sdc $(FLOW_SDC) --platform $(CELLS_PLATFORM) \
                   $(addprefix --macro-lef ,$(MACRO_LEF_FILES))

check-clock-cells:
	@test -f "$(CLOCK_CELLS_DEF)" || { echo "check-clock-cells: no DEF $(CLOCK_CELLS_DEF)"; exit 1; }
	@mkdir -p $(CLOCK_CELLS_DIR)
	@$(CLOCK_CELLS_RUN) --def $(CLOCK_CELLS_DEF) --report $(CLOCK_CELLS_DIR)/report.txt
	@sed -E '0,/^(\s*- \S+ ICG\S*_ASAP7_75t_)(L|R) /s//\1SL /' $(CLOCK_CELLS_DEF) > $(CLOCK_CELLS_DIR)/probe.def
	@test "$$(cmp -l $(CLOCK_CELLS_DEF) $(CLOCK_CELLS_DIR)/probe.def 2>/dev/null | wc -l)" -gt 0 \
	    && test "$$(diff $(CLOCK_CELLS_DEF) $(CLOCK_CELLS_DIR)/probe.def | grep -c '^>')" = 1 \
	    || { echo "check-clock-cells: the probe copy does not differ in exactly one clock gate"; exit 1; }
	@if $(CLOCK_CELLS_RUN) --def $(CLOCK_CELLS_DIR)/probe.def > $(CLOCK_CELLS_DIR)/probe.txt 2>&1; then \
	    echo "check-clock-cells: PROBE FAIL, the check passed a clock gate made SLVT"; exit 1; \
	  elif grep -q '^CLOCK CELLS FAIL: 1 barred cells on the clock nets$$' $(CLOCK_CELLS_DIR)/probe.txt; then \
	    echo "check-clock-cells: PROBE PASS, $$(grep '^  barred:' $(CLOCK_CELLS_DIR)/probe.txt | sed 's/^  //')"; \
	  else \
	    echo "check-clock-cells: PROBE FAIL, the check failed for another reason:"; tail -3 $(CLOCK_CELLS_DIR)/probe.txt; exit 1; \
	  fi
	@if [ -n "$(CLOCK_GUARD_DB)" ]; then \
	    GUARD_DB=$(CLOCK_GUARD_DB) GUARD_SCRIPT=flow/clock_cells.tcl \
	      $(PNR_EXE) -no_init -exit scripts/clock_guard_probe.tcl > $(CLOCK_CELLS_DIR)/guard.log 2>&1; status=$$?; \
	    grep '^GUARD PROBE' $(CLOCK_CELLS_DIR)/guard.log; \
	    test $$status -eq 0 && grep -q '^GUARD PROBE PASS' $(CLOCK_CELLS_DIR)/guard.log \
	      || { echo "check-clock-cells: guard probe exit $$status, see $(CLOCK_CELLS_DIR)/guard.log"; exit 1; }; \
	fi
