# =============================================================================
# timing.mk  RC correlation, stage margins, hold classes
# =============================================================================

TIMING_THREADS ?= 4

# -----------------------------------------------------------------------------
# Layer RC correlation
# -----------------------------------------------------------------------------

# RC_DB is a routed database. Give RC_SPEF to compare with a SPEF, such as
# sign-off's, in place of the router's own extraction. RC_CLOCKS = ideal
# serves a test route of a database without a clock tree.
RC_DIR    ?= $(BUILD)/checks/rc
RC_DB     ?= $(FLOW_DIR)/route/kiviuq_lzwd.odb
RC_SPEF   ?=
RC_TABLE  ?= flow/layer_rc.tcl
RC_RULES  ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_CLOCKS ?= propagated
RC_PATHS  ?= 1000

rc_side = RC_SIDE=$(1) RC_OUT=$(RC_DIR) RC_DB=$(RC_DB) RC_SPEF=$(RC_SPEF) \
  RC_LIBS="$(SLOW_LIB_FILES)" RC_SDC=$(FLOW_SDC) RC_MODE=func RC_LAYER_RC=$(RC_TABLE) \
  RC_RULES=$(RC_RULES) RC_CLOCKS=$(RC_CLOCKS) RC_PROBE=$(2) \
  $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/rc_correlation.tcl \
  > $(RC_DIR)/$(1).log 2>&1 \
  || { tail -5 $(RC_DIR)/$(1).log; echo "RC correlation FAIL (cannot run: $(1) side)"; exit 1; }

.PHONY: check-rc rc-fit check-margins

check-rc:
	@rm -rf $(RC_DIR) && mkdir -p $(RC_DIR)
	@echo "RC correlation of $(RC_DB) with $(RC_TABLE), in $(RC_DIR)"
	@$(call rc_side,estimate,0)
	@$(call rc_side,extracted,0)
	@set -o pipefail; $(PYTHON) scripts/rc_correlation.py $(RC_DIR) --paths $(RC_PATHS) \
	    | tee $(RC_DIR)/summary.txt

# The refit writes a proposed table to $(RC_DIR)/layer_rc_fit.tcl and then
# compares the estimate of the table given as RC_TABLE.
rc-fit:
	@rm -rf $(RC_DIR) && mkdir -p $(RC_DIR)
	@echo "Layer RC refit on $(RC_DB) from $(RC_TABLE), in $(RC_DIR)"
	@$(call rc_side,estimate,1)
	@$(call rc_side,extracted,0)
	@$(PYTHON) scripts/rc_correlation.py $(RC_DIR) --fit $(RC_DIR)/layer_rc_fit.tcl --table $(RC_TABLE)

# -----------------------------------------------------------------------------
# Stage margins
# -----------------------------------------------------------------------------

# Each layout stage is timed from its database and the constraints that the
# flow wrote beside it. Sign-off counts only once MARGIN_SIGNOFF names its
# report.json.
MARGIN_DIR      ?= $(BUILD)/checks/margins
MARGIN_SYNTH    ?= $(SYNTH_DIR)/stage_slack.txt
MARGIN_PLACE_DB ?= $(FLOW_DIR)/place/kiviuq_lzwd.odb
MARGIN_CTS_DB   ?= $(FLOW_DIR)/cts/kiviuq_lzwd.odb
MARGIN_GRT_DB   ?= $(FLOW_RESULTS)/5_1_grt.odb
MARGIN_SIGNOFF  ?=

check-margins:
	@rm -rf $(MARGIN_DIR) && mkdir -p $(MARGIN_DIR)
	@for stage in place cts grt; do \
	    case $$stage in \
	        place) db=$(MARGIN_PLACE_DB) ;; \
	        cts)   db=$(MARGIN_CTS_DB) ;; \
	        grt)   db=$(MARGIN_GRT_DB) ;; \
	    esac; \
	    STAGE_NAME=$$stage STAGE_DB=$$db STAGE_SDC=$${db%.odb}.sdc STAGE_LIBS="$(SLOW_LIB_FILES)" \
	    STAGE_LAYER_RC=flow/layer_rc.tcl STAGE_OUT=$(MARGIN_DIR)/$$stage.txt \
	      $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/stage_margins.tcl \
	      > $(MARGIN_DIR)/$$stage.log 2>&1 \
	      || { echo "$$stage: no slack from $$db, see $(MARGIN_DIR)/$$stage.log"; tail -2 $(MARGIN_DIR)/$$stage.log; }; \
	done
	@set -o pipefail; $(PYTHON) scripts/stage_margins.py --margins flow/margins.mk --synthesis $(MARGIN_SYNTH) \
	    --place $(MARGIN_DIR)/place.txt --cts $(MARGIN_DIR)/cts.txt --grt $(MARGIN_DIR)/grt.txt \
	    $(if $(MARGIN_SIGNOFF),--signoff $(MARGIN_SIGNOFF)) | tee $(MARGIN_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Hold buffers by path class
# -----------------------------------------------------------------------------

# HOLD_DB is any stage database with the flow's constraints beside it.
HOLD_STAGE ?= cts
HOLD_DB    ?= $(FLOW_DIR)/$(HOLD_STAGE)/kiviuq_lzwd.odb
HOLD_SDC   ?= $(dir $(HOLD_DB))kiviuq_lzwd.sdc
HOLD_DIR   ?= $(BUILD)/checks/hold/$(HOLD_STAGE)
HOLD_LABEL ?= $(HOLD_DB)

.PHONY: hold-classes

hold-classes:
	@mkdir -p $(HOLD_DIR)
	@HOLD_DB=$(abspath $(HOLD_DB)) HOLD_SDC=$(abspath $(HOLD_SDC)) HOLD_NETS=$(abspath $(HOLD_DIR))/nets.txt \
	  $(FLOW_MAKE) NUM_CORES=$(TIMING_THREADS) RUN_SCRIPT=$(abspath scripts/hold_classes.tcl) \
	  RUN_LOG_NAME_STEM=hold_classes run > $(HOLD_DIR)/nets.log 2>&1; \
	  grep -q '^hold_classes: .* written' $(HOLD_DIR)/nets.log \
	  || { tail -5 $(HOLD_DIR)/nets.log; echo "hold classes FAIL (cannot read $(HOLD_DB))"; exit 1; }
	@set -o pipefail; $(PYTHON) scripts/hold_classes.py $(HOLD_DIR)/nets.txt --label '$(HOLD_LABEL)' \
	  | tee $(HOLD_DIR)/classes.txt
