# =============================================================================
# timing.mk  RC correlation, stage margins, hold classes
# =============================================================================

TIMING_THREADS ?= 4

# -----------------------------------------------------------------------------
# Layer RC correlation
# -----------------------------------------------------------------------------

# RC_DB is a routed database and RC_SPEF its extraction as sign-off runs
# it, which the ECO stage writes from the routed DEF. With RC_SPEF empty the
# router's own extraction is read instead. RC_CLOCKS = ideal serves a test
# route of a database without a clock tree.
RC_DIR    ?= $(BUILD)/checks/rc
RC_DB     ?= $(FLOW_DIR)/route/kiviuq_lzwd.odb
RC_SPEF   ?= $(FLOW_DIR)/eco/route.spef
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

# The refit extracts a routed DEF once per metal layer and once per via
# layer, as sign-off extracts, fits each layer alone, writes RC_FIT_OUT
# with no factor on top, and times the worst paths with it to state its
# delay error in the table. RC_FIT_SOURCE names the run and commit that
# built RC_FIT_DB and RC_FIT_DEF.
RC_FIT_DB        ?= $(FLOW_DIR)/route/kiviuq_lzwd.odb
RC_FIT_DEF       ?= $(FLOW_DIR)/route/kiviuq_lzwd.def
RC_FIT_DIR       ?= $(BUILD)/checks/rc_fit
RC_FIT_OUT       ?= flow/layer_rc.tcl
RC_FIT_SOURCE    ?=
RC_EXTRACTOR     ?= openroad

rc_probes = RC_DEF=$(abspath $(RC_FIT_DEF)) RC_OUT=$(abspath $(RC_FIT_DIR)) RC_PROBES="$(1)" \
  RC_RULES=$(RC_RULES) $(call flow_make,$(RC_EXTRACTOR)) RUN_SCRIPT=$(abspath scripts/rc_layer_extract.tcl) \
  run > $(RC_FIT_DIR)/layers_$(2).log 2>&1

rc_trial = mkdir -p $(RC_FIT_DIR)/$(1) && cp $(RC_FIT_DIR)/selection.txt $(RC_FIT_DIR)/$(1)/ && \
  $(PYTHON) scripts/rc_fit.py table --fit $(RC_FIT_DIR)/fit.json --source trial \
    --out $(RC_FIT_DIR)/$(1)/layer_rc.tcl > /dev/null && \
  RC_SIDE=estimate RC_OUT=$(RC_FIT_DIR)/$(1) RC_DB=$(RC_FIT_DB) RC_LIBS="$(SLOW_LIB_FILES)" \
  RC_SDC=$(FLOW_SDC) RC_MODE=func RC_LAYER_RC=$(RC_FIT_DIR)/$(1)/layer_rc.tcl RC_CLOCKS=propagated \
  RC_KEEP_SELECTION=1 $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/rc_correlation.tcl \
  > $(RC_FIT_DIR)/$(1).log 2>&1 || { tail -5 $(RC_FIT_DIR)/$(1).log; echo "rc-fit FAIL ($(1) table)"; exit 1; }

rc-fit:
	@test -n "$(RC_FIT_SOURCE)" || { echo "rc-fit: give RC_FIT_SOURCE, the run and commit of $(RC_FIT_DB)"; exit 1; }
	@rm -rf $(RC_FIT_DIR) && mkdir -p $(RC_FIT_DIR)
	@echo "Layer RC fit on $(RC_FIT_DEF) ($(RC_FIT_SOURCE)), in $(RC_FIT_DIR)"
	@$(PYTHON) scripts/rc_fit.py rules --source $(RC_RULES) --out $(RC_FIT_DIR)/rules > $(RC_FIT_DIR)/rules.log
	@$(call rc_probes,M1 M2 M3 M4 M5 M6 M7,metal) & pids=$$!; \
	  for probe in V1 V2 V3 V4 V5 V6 full; do \
	    $(call rc_probes,$$probe,$$probe) & pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { tail -5 $(RC_FIT_DIR)/layers_*.log; echo "rc-fit FAIL (layer extraction)"; exit 1; }
	@$(MAKE) --no-print-directory rc-sides RC_DIR=$(RC_FIT_DIR) RC_DB=$(RC_FIT_DB) RC_SPEF=$(RC_FIT_DIR)/layer_full.spef
	@set -o pipefail; $(PYTHON) scripts/rc_fit.py fit --dir $(RC_FIT_DIR) --def $(RC_FIT_DEF) \
	  --out $(RC_FIT_DIR)/fit.json | tee $(RC_FIT_DIR)/fit.txt
	@$(call rc_trial,fitted)
	@set -o pipefail; $(PYTHON) scripts/rc_fit.py error --trial $(RC_FIT_DIR)/fitted \
	  --order $(RC_FIT_DIR)/paths_estimate.rpt --extracted $(RC_FIT_DIR)/paths_extracted.rpt \
	  --paths $(RC_PATHS) --out $(RC_FIT_DIR)/error.json | tee -a $(RC_FIT_DIR)/fit.txt
	@$(PYTHON) scripts/rc_fit.py table --fit $(RC_FIT_DIR)/fit.json --error-file $(RC_FIT_DIR)/error.json \
	  --source "$(RC_FIT_SOURCE)" --out $(RC_FIT_OUT)

# Layers of the nets on the paths that check-rc finds outside its limit, in
# the global route, after detailed routing and after the ECO stage. With
# LM_LIMIT below 0 every one of the worst paths is taken.
LM_DIR   ?= $(BUILD)/checks/layer_moves
LM_LIMIT ?= 5.0
LM_STAGES ?= global:$(FLOW_DIR)/grt/kiviuq_lzwd.odb routed:$(FLOW_DIR)/route/kiviuq_lzwd.odb \
             eco:$(FLOW_DIR)/eco/kiviuq_lzwd.odb

.PHONY: layer-moves
layer-moves:
	@rm -rf $(LM_DIR) && mkdir -p $(LM_DIR)
	@$(PYTHON) scripts/layer_moves.py pins $(RC_DIR) --paths $(RC_PATHS) --limit $(LM_LIMIT) > $(LM_DIR)/pins.txt
	@pids=; for stage in $(LM_STAGES); do \
	  label=$${stage%%:*}; db=$${stage#*:}; kind=detailed; test $$label = global && kind=global; \
	  LM_DB=$$db LM_PINS=$(LM_DIR)/pins.txt LM_ROUTES=$$kind \
	    $(PNR_EXE) -no_init -exit -threads 1 scripts/layer_moves.tcl > $(LM_DIR)/$$label.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { tail -5 $(LM_DIR)/*.log; echo "layer-moves FAIL (cannot run)"; exit 1; }
	@set -o pipefail; $(PYTHON) scripts/layer_moves.py table \
	  $(foreach stage,$(LM_STAGES),--stage $(word 1,$(subst :, ,$(stage))) \
	    $(if $(filter global,$(word 1,$(subst :, ,$(stage)))),global,detailed) \
	    $(LM_DIR)/$(word 1,$(subst :, ,$(stage))).log) | tee $(LM_DIR)/summary.txt

# Guide, detailed route, spacing rule, same-layer neighbours and coupling of
# the nets on the paths that check-rc finds outside its limit, and the
# same split of estimate against extraction over every net of 20 um and
# more. RN_DEF and RC_SPEF must be the routed DEF and its extraction that
# the check read. An ECO layout takes the base's list of late nets.
RN_DIR  ?= $(BUILD)/checks/rc_nets
RN_DEF  ?= $(FLOW_DIR)/route/kiviuq_lzwd.def
RN_LATE ?= $(if $(filter 1,$(ECO)),$(BASE_FLOW)/results/asap7/kiviuq_lzwd/base,$(FLOW_RESULTS))/late_nets.txt

rn_estimate = RN_DB=$(RC_DB) RN_LIBS="$(SLOW_LIB_FILES)" RN_LAYER_RC=$(RC_TABLE) RN_NETS=$(1) RN_OUT=$(2) \
  $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/rc_nets.tcl > $(2)/estimate.log 2>&1 \
  || { tail -5 $(2)/estimate.log; echo "rc-nets FAIL (cannot run: estimate of $(1))"; exit 1; }

.PHONY: rc-nets
rc-nets:
	@test -f $(RC_DIR)/summary.txt || { echo "rc-nets FAIL (no check-rc output in $(RC_DIR))"; exit 1; }
	@rm -rf $(RN_DIR) && mkdir -p $(RN_DIR)/paths $(RN_DIR)/all
	@$(PYTHON) scripts/rc_nets.py nets $(RC_DIR) --paths $(RC_PATHS) --out $(RN_DIR)/paths/nets.txt
	@$(call rn_estimate,$(RN_DIR)/paths/nets.txt,$(RN_DIR)/paths)
	@$(call rn_estimate,all,$(RN_DIR)/all)
	@set -o pipefail; $(PYTHON) scripts/rc_nets.py table --nets $(RN_DIR)/paths/nets.txt \
	  --estimates $(RN_DIR)/paths --def $(RN_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF_FILE) --table $(RC_TABLE) \
	  --late-nets $(RN_LATE) --json $(RN_DIR)/nets.json | tee $(RN_DIR)/nets.txt
	@set -o pipefail; $(PYTHON) scripts/rc_nets.py scatter $(RC_DIR) --estimates $(RN_DIR)/all \
	  --def $(RN_DEF) --lef $(TECH_LEF_FILE) --table $(RC_TABLE) --late-nets $(RN_LATE) \
	  --json $(RN_DIR)/scatter.json | tee $(RN_DIR)/scatter.txt

# Other estimates on the same layout, each timed on check-rc's own paths
# against its own extraction: the spacing rule priced as a plain rule, a
# table fitted per layer on the nets of the compared paths, and the
# router's forecast from the extraction rules. Needs make check-rc and
# make rc-nets first. The layouts are not changed; the plain-rule copy of
# the database is written under RT_DIR.
RT_DIR      ?= $(BUILD)/checks/rc_trials
RT_RULE     ?= late_spacing
RT_FORECAST ?= tools/estimate_forecast.tcl

rt_estimate = mkdir -p $(RT_DIR)/$(1) && \
  for file in selection.txt selection_nets.txt paths_extracted.rpt nets_extracted.txt inputs_extracted.txt; do \
    ln -sf $(abspath $(RC_DIR))/$$file $(RT_DIR)/$(1)/$$file; \
  done && \
  RC_SIDE=estimate RC_OUT=$(RT_DIR)/$(1) RC_DB=$(2) RC_LIBS="$(SLOW_LIB_FILES)" RC_SDC=$(FLOW_SDC) \
  RC_MODE=func RC_LAYER_RC=$(3) RC_CLOCKS=$(RC_CLOCKS) RC_KEEP_SELECTION=1 RT_TABLE=$(RC_TABLE) \
  RC_RULES=$(RC_RULES) $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/rc_correlation.tcl \
  > $(RT_DIR)/$(1)/estimate.log 2>&1 \
  || { tail -5 $(RT_DIR)/$(1)/estimate.log; echo "rc-trials FAIL (cannot run: $(1))"; exit 1; }; \
  $(PYTHON) scripts/rc_correlation.py $(RT_DIR)/$(1) --paths $(RC_PATHS) > $(RT_DIR)/$(1)/summary.txt; \
  grep -q "^RC correlation \(PASS\|FAIL\)$$" $(RT_DIR)/$(1)/summary.txt \
  || { tail -3 $(RT_DIR)/$(1)/summary.txt; echo "rc-trials FAIL (cannot run: $(1) comparison)"; exit 1; }

.PHONY: rc-trials
rc-trials:
	@test -f $(RC_DIR)/summary.txt || { echo "rc-trials FAIL (no check-rc output in $(RC_DIR))"; exit 1; }
	@test -f $(RN_DIR)/all/estimate_table.txt || { echo "rc-trials FAIL (no make rc-nets output in $(RN_DIR))"; exit 1; }
	@rm -rf $(RT_DIR) && mkdir -p $(RT_DIR)
	@RT_DB=$(RC_DB) RT_RULE=$(RT_RULE) RT_OUT_DB=$(RT_DIR)/plain_rule.odb \
	  $(PNR_EXE) -no_init -exit scripts/rc_plain_rule.tcl > $(RT_DIR)/plain_rule.log 2>&1 \
	  || { tail -5 $(RT_DIR)/plain_rule.log; echo "rc-trials FAIL (cannot run: plain rule)"; exit 1; }
	@$(call rt_estimate,plain_rule,$(RT_DIR)/plain_rule.odb,$(RC_TABLE))
	@rm -f $(RT_DIR)/plain_rule.odb
	@$(PYTHON) scripts/rc_nets.py fit $(RC_DIR) --estimates $(RN_DIR)/all --table $(RC_TABLE) \
	  --paths $(RC_PATHS) --out $(RT_DIR)/path_table.tcl > $(RT_DIR)/path_table.txt \
	  || { cat $(RT_DIR)/path_table.txt; echo "rc-trials FAIL (cannot run: path table)"; exit 1; }
	@$(call rt_estimate,path_table,$(RC_DB),$(RT_DIR)/path_table.tcl)
	@$(call rt_estimate,forecast,$(RC_DB),$(RT_FORECAST))
	@{ echo "as built   $$(grep '^path delay' $(RC_DIR)/summary.txt); $$(grep '^total net' $(RC_DIR)/summary.txt)"; \
	  for trial in plain_rule path_table forecast; do \
	    echo "$$trial $$(grep '^path delay' $(RT_DIR)/$$trial/summary.txt); $$(grep '^total net' $(RT_DIR)/$$trial/summary.txt)"; \
	  done; grep '^per-net' $(RT_DIR)/path_table.txt; } \
	  | tee $(RT_DIR)/summary.txt

# The RC paths of this layout against those of an earlier one (an ECO's
# base by default): the paths outside the limit in either, and the worst
# path that the other took to each of their endpoints, timed again on both
# layouts, so that a change in the count splits into path selection and a
# move of either side. Both check-rc folders must exist.
RR_DIR       ?= $(BUILD)/checks/rc_runs
RR_BASE_DIR  ?= $(BASE_BUILD)/checks/rc
RR_BASE_DB   ?= $(BASE_FLOW)/route/kiviuq_lzwd.odb
RR_BASE_SPEF ?= $(BASE_FLOW)/eco/route.spef

rr_side = mkdir -p $(RR_DIR)/$(1) && cp $(RR_DIR)/selection.txt $(RR_DIR)/$(1)/ && \
  for side in estimate extracted; do \
    RC_SIDE=$$side RC_OUT=$(RR_DIR)/$(1) RC_DB=$(2) RC_SPEF=$(3) RC_KEEP_SELECTION=1 RC_LIBS="$(SLOW_LIB_FILES)" \
    RC_SDC=$(FLOW_SDC) RC_MODE=func RC_LAYER_RC=$(RC_TABLE) RC_RULES=$(RC_RULES) RC_CLOCKS=$(RC_CLOCKS) \
      $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/rc_correlation.tcl \
      > $(RR_DIR)/$(1)/$$side.log 2>&1 \
      || { tail -5 $(RR_DIR)/$(1)/$$side.log; echo "rc-runs FAIL (cannot run: $(1) $$side)"; exit 1; }; \
  done

.PHONY: rc-runs
rc-runs:
	@for dir in $(RR_BASE_DIR) $(RC_DIR); do \
	  test -f $$dir/summary.txt || { echo "rc-runs FAIL (no check-rc output in $$dir)"; exit 1; }; \
	done
	@rm -rf $(RR_DIR) && mkdir -p $(RR_DIR)
	@$(PYTHON) scripts/rc_runs.py select --base $(RR_BASE_DIR) --this $(RC_DIR) --paths $(RC_PATHS) \
	  --out $(RR_DIR)/selection.txt
	@$(call rr_side,base,$(RR_BASE_DB),$(RR_BASE_SPEF))
	@$(call rr_side,this,$(RC_DB),$(RC_SPEF))
	@set -o pipefail; $(PYTHON) scripts/rc_runs.py compare --base $(RR_BASE_DIR) --this $(RC_DIR) \
	  --base-cross $(RR_DIR)/base --this-cross $(RR_DIR)/this --paths $(RC_PATHS) | tee $(RR_DIR)/summary.txt

# Both sides of the comparison with the probes, for the refit
.PHONY: rc-sides
rc-sides:
	@$(call rc_side,estimate,1)
	@$(call rc_side,extracted,0)

# -----------------------------------------------------------------------------
# Hold estimate against extraction
# -----------------------------------------------------------------------------

# Fast-corner hold slack by endpoint on a routed database, from the
# global-route estimate that repair works from and from extraction. The
# shortfall near zero slack sets the flow's hold margin.
HC_DIR  ?= $(BUILD)/checks/hold_estimate
HC_DB   ?= $(FLOW_DIR)/route/kiviuq_lzwd.odb
HC_SPEF ?= $(FLOW_DIR)/eco/route.spef

hold_side = HC_SIDE=$(1) HC_OUT=$(HC_DIR) HC_DB=$(HC_DB) HC_LIBS="$(FAST_LIB_FILES)" HC_SDC=$(FLOW_SDC) \
  HC_MODE=func HC_LAYER_RC=flow/layer_rc.tcl HC_RULES=$(RC_RULES) HC_SPEF=$(HC_SPEF) \
  $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/hold_correlation.tcl > $(HC_DIR)/$(1).log 2>&1 \
  || { tail -5 $(HC_DIR)/$(1).log; echo "hold correlation FAIL (cannot run: $(1) side)"; exit 1; }

.PHONY: check-hold-estimate
check-hold-estimate:
	@rm -rf $(HC_DIR) && mkdir -p $(HC_DIR)
	@$(call hold_side,estimate)
	@$(call hold_side,extracted)
	@set -o pipefail; $(PYTHON) scripts/hold_correlation.py $(HC_DIR) | tee $(HC_DIR)/summary.txt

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
# Hand-off timing figures
# -----------------------------------------------------------------------------

# Clock latency from the clock ports to the register and macro clock pins of
# the final layout, and the worst slack of the paths at the macros, one
# corner a session with sign-off's SPEF of that corner. The macros have a
# typical view only, so every corner reads that one. The database is the
# saved final one beside the final DEF, because any later flow step may
# overwrite the flow's results folder.
HANDOFF_DIR       ?= $(BUILD)/checks/handoff
HANDOFF_DB        ?= $(FLOW_DIR)/final/kiviuq_lzwd.odb
HANDOFF_SPEF_DIR  ?= $(SIGNOFF_OUT)/parasitics
TYPICAL_LIB_FILES  = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))

.PHONY: handoff-timing

handoff-timing:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs="$(SLOW_LIB_FILES)" ;; \
	    TT) libs="$(TYPICAL_LIB_FILES)" ;; \
	    FF) libs="$(FAST_LIB_FILES)" ;; \
	  esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(FLOW_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$$corner.spef \
	  HANDOFF_LATENCY=$(HANDOFF_DIR)/latency_$$corner.txt HANDOFF_SLACK=$(HANDOFF_DIR)/macro_slack_$$corner.txt \
	    $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/$$corner.log; echo "hand-off timing FAIL (cannot run: $$corner)"; exit 1; }; \
	done
	@cd $(HANDOFF_DIR) && cat latency_SS.txt && tail -q -n +2 latency_TT.txt latency_FF.txt && echo && \
	  cat macro_slack_SS.txt && tail -q -n +2 macro_slack_TT.txt macro_slack_FF.txt

# -----------------------------------------------------------------------------
# Hold buffers by path class
# -----------------------------------------------------------------------------

# HOLD_DB is any stage database with the flow's constraints beside it.
HOLD_STAGE ?= cts
HOLD_DB    ?= $(FLOW_DIR)/$(HOLD_STAGE)/kiviuq_lzwd.odb
HOLD_SDC   ?= $(FLOW_SDC)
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

# -----------------------------------------------------------------------------
# Functional path classes
# -----------------------------------------------------------------------------

# Worst setup path of each functional class at the slow corner in func mode,
# from the final database with sign-off's SS parasitics, with its stages and
# sign-off's slack for the same path. PATHS_SOURCE names the run and commit
# that built PATHS_DB. With PATHS_STAGE = cts (or another stage before
# routing) the stage's database is timed on the placement estimate, as the
# flow times it there, and not compared with sign-off.
PATHS_STAGE   ?= final
PATHS_DIR     ?= $(BUILD)/checks/path_classes$(if $(filter final,$(PATHS_STAGE)),,_$(PATHS_STAGE))
PATHS_DB      ?= $(FLOW_DIR)/$(PATHS_STAGE)/kiviuq_lzwd.odb
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_SOURCE  ?=
PATHS_SPEF_ARG    = $(if $(filter final,$(PATHS_STAGE)),$(PATHS_SIGNOFF)/parasitics/SS.spef)
PATHS_SIGNOFF_ARG = $(if $(filter final,$(PATHS_STAGE)),--signoff $(PATHS_SIGNOFF)/timing/func/SS/sta.tsv)

.PHONY: path-classes

path-classes:
	@test -n "$(PATHS_SOURCE)" || { echo "path-classes: give PATHS_SOURCE, the run and commit of $(PATHS_DB)"; exit 1; }
	@rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	@PATHS_DB=$(PATHS_DB) PATHS_LIBS="$(SLOW_LIB_FILES)" PATHS_SDC=$(FLOW_SDC) \
	  PATHS_SPEF=$(PATHS_SPEF_ARG) PATHS_LAYER_RC=$(abspath $(RC_TABLE)) PATHS_OUT=$(PATHS_DIR) \
	  $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/path_classes.tcl > $(PATHS_DIR)/session.log 2>&1 \
	  || { grep -m1 -A2 '^Error' $(PATHS_DIR)/session.log || tail -5 $(PATHS_DIR)/session.log; \
	       echo "path classes FAIL (timing session)"; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(PATHS_DIR) $(PATHS_SIGNOFF_ARG) \
	  --label "$(PATHS_SOURCE)" > $(PATHS_DIR)/summary.txt \
	  || { rm -f $(PATHS_DIR)/summary.txt; echo "path classes FAIL (summary)"; exit 1; }
	@cat $(PATHS_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Input ports' hold by stage
# -----------------------------------------------------------------------------

# Fast-corner hold slack of each input group at each stage, with the SDC
# that the stage's repair read and with the project's constraints alone,
# beside sign-off's on the final layout. The ECO stage reads the project's
# constraints itself, so both of its columns read them, and the final
# layout is timed on sign-off's fast extraction where sign-off has run.
IH_DIR     ?= $(BUILD)/checks/input_hold
IH_SIGNOFF ?= $(SIGNOFF_OUT)/timing/func/FF/sta.tsv
IH_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
IH_LABEL   ?= $(FLOW_DIR)
IH_STAGES  := place:placement:0 cts:placement:1 grt:global:1 eco:$(FLOW_DIR)/eco/route.spef:1 \
              $(if $(wildcard $(IH_SIGNOFF_SPEF)),final:$(IH_SIGNOFF_SPEF):1)

input_hold_session = IH_DB=$(FLOW_DIR)/$(1)/kiviuq_lzwd.odb IH_SDC=$(3) IH_SLOW_LIBS="$(SLOW_LIB_FILES)" IH_FAST_LIBS="$(FAST_LIB_FILES)" \
  IH_LAYER_RC=$(RC_TABLE) IH_PARASITICS=$(2) IH_TREE=$(4) IH_OUT=$(IH_DIR)/$(1)_$(5).txt \
  $(PNR_EXE) -no_init -exit -threads 2 scripts/input_hold.tcl > $(IH_DIR)/$(1)_$(5).log 2>&1

.PHONY: input-hold
input-hold:
	@rm -rf $(IH_DIR) && mkdir -p $(IH_DIR)
	@pids=; for entry in $(IH_STAGES); do \
	  stage=$${entry%%:*}; rest=$${entry#*:}; wires=$${rest%:*}; tree=$${rest##*:}; \
	  own=$(FLOW_DIR)/$$stage/kiviuq_lzwd.sdc; test $$stage = eco -o $$stage = final && own=$(FLOW_SDC); \
	  ( $(call input_hold_session,$${stage},$${wires},$${own},$${tree},own) ) & pids="$$pids $$!"; \
	  ( $(call input_hold_session,$${stage},$${wires},$(FLOW_SDC),$${tree},alone) ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { tail -3 $(IH_DIR)/*.log; echo "input hold FAIL (cannot run)"; exit 1; }
	@set -o pipefail; $(PYTHON) scripts/input_hold.py --label "$(IH_LABEL)" \
	  $(foreach entry,$(IH_STAGES),--stage $(word 1,$(subst :, ,$(entry))) \
	    $(IH_DIR)/$(word 1,$(subst :, ,$(entry)))_own.txt $(IH_DIR)/$(word 1,$(subst :, ,$(entry)))_alone.txt) \
	  $(if $(wildcard $(IH_SIGNOFF)),--signoff $(IH_SIGNOFF)) | tee $(IH_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Static drop estimate
# -----------------------------------------------------------------------------

# The power table is sign-off's per-instance power of the grade, and the
# macro adders are read from the grade's sign-off limits. DROP_SCALE
# carries a table to another clock (1000/850 from the 850 MHz grade to
# the 1 GHz one). With DROP_GRID = flow/pdn.tcl the supply wires are drawn
# anew from the PDN_* settings in the environment before the estimate.
DROP_DIR    ?= $(BUILD)/checks/drop
DROP_DB     ?= $(FLOW_DIR)/final/kiviuq_lzwd.odb
DROP_POWER  ?= $(SIGNOFF_OUT)/power/instances.tsv
DROP_SCALE  ?= 1.0
DROP_GRID   ?= none
DROP_LIMITS ?= $(SIGNOFF_CONFIG:.toml=.limits.toml)

.PHONY: drop-estimate
drop-estimate:
	@rm -rf $(DROP_DIR) && mkdir -p $(DROP_DIR)
	@adders=$$($(PYTHON) -c 'import sys, tomllib; table = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
	  print(" ".join(f"{name}={value}" for name, value in table.items()))' $(DROP_LIMITS)) \
	  || { echo "drop estimate FAIL (no power.macro_mw in $(DROP_LIMITS))"; exit 1; }; \
	  DROP_DB=$(DROP_DB) DROP_POWER=$(DROP_POWER) DROP_SCALE=$(DROP_SCALE) DROP_GRID=$(DROP_GRID) \
	  DROP_MACRO_MW="$$adders" DROP_OUT=$(DROP_DIR) \
	  $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/drop_estimate.tcl > $(DROP_DIR)/session.log 2>&1 \
	  || { tail -3 $(DROP_DIR)/session.log; echo "drop estimate FAIL (cannot run)"; exit 1; }
	@cat $(DROP_DIR)/summary.txt
