# =============================================================================
# views.mk  Hand-off views against the routed block
# =============================================================================

# Flat timing reads sign-off's extraction of each corner, so sign-off must
# have run on the same layout. The views are written from the same
# database.
CHECK_VIEWS_DIR    ?= $(BUILD)/checks/views
CHECK_VIEWS_LEF    ?= $(VIEWS_DIR)/kiviuq_lzwd.lef
CHECK_VIEWS_MODELS ?= $(VIEWS_DIR)
CHECK_VIEWS_SPEF   ?= $(SIGNOFF_OUT)/parasitics
CHECK_VIEWS_DEF    ?= $(FLOW_DIR)/final/kiviuq_lzwd.def

# A top closes hold into the block on the models with 8 ps of uncertainty
# on either clock. An arc error near that size would use up the margin
# unseen, so the bound is kept well under it.
CHECK_VIEWS_BOUND_PS ?= 5

# The block's supply pins lie on M9, where the top's mesh joins them.
CHECK_VIEWS_SUPPLY ?= M9

.PHONY: check-views

check-views: $(CHECK_VIEWS_LEF) $(foreach corner,$(VIEWS_CORNERS),$(CHECK_VIEWS_MODELS)/kiviuq_lzwd_$(corner).lib)
	@mkdir -p $(CHECK_VIEWS_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_views.py --lef $(CHECK_VIEWS_LEF) --def $(CHECK_VIEWS_DEF) \
	    --db $(VIEWS_DB) --pins flow/pins.tcl --sdc $(FLOW_SDC) --supply-layer $(CHECK_VIEWS_SUPPLY) \
	    --corner slow    $(CHECK_VIEWS_MODELS)/kiviuq_lzwd_slow.lib    $(CHECK_VIEWS_SPEF)/SS.spef "$(SLOW_LIB_FILES)" \
	    --corner typical $(CHECK_VIEWS_MODELS)/kiviuq_lzwd_typical.lib $(CHECK_VIEWS_SPEF)/TT.spef "$(TYPICAL_LIB_FILES)" \
	    --corner fast    $(CHECK_VIEWS_MODELS)/kiviuq_lzwd_fast.lib    $(CHECK_VIEWS_SPEF)/FF.spef "$(FAST_LIB_FILES)" \
	    --bound-ps $(CHECK_VIEWS_BOUND_PS) --pnr $(PNR_EXE) --threads $(THREADS) --work $(CHECK_VIEWS_DIR) \
	    | tee $(CHECK_VIEWS_DIR)/summary.txt
