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

.PHONY: check-slvt check-four-state check-idle-power check-walk-limit check-cell-lists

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
