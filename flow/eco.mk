# ============================================================================
# eco.mk  Release 1.4 ECO on the release 1.3 layout
# ============================================================================

# The frozen RTL, bench and scripts build release 1.3's layout in
# build/GRADE. The patches in eco/ apply to a copy of the sources in
# build/eco/src, and with ECO=1 the patched RTL is synthesized and the
# patch is put into the release 1.3 layout in build/GRADE/eco.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests constraints

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The test cases are generated files, so the patched generator writes them
# again in the copy.
ECO_SOURCE_FILES := $(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f -not -path 'tests/cases/*'))

.PHONY: eco-source eco-base

eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py > gen_cases.log
	touch $@

# ----------------------------------------------------------------------------
# Release 1.3 layout
# ----------------------------------------------------------------------------

# The base is the grade's final layout as release 1.3 built it. Its DEF must
# be byte-identical to that release's, whose MD5 the grade's settings give.
eco-base: final
	@test "$(ECO)" = 0 || { echo "eco-base: run it with ECO=0"; exit 1; }
	@md5=$$(md5sum $(FLOW_DIR)/final/kiviuq_lzwd.def | cut -d' ' -f1); \
	  if [ "$$md5" = "$(ECO_BASE_DEF_MD5)" ]; then \
	    echo "eco-base: $(FLOW_DIR)/final/kiviuq_lzwd.def equals $(ECO_BASE_RUN)'s final DEF (MD5 $$md5)"; \
	  else \
	    echo "eco-base: FAIL, $(FLOW_DIR)/final/kiviuq_lzwd.def has MD5 $$md5, $(ECO_BASE_RUN)'s is $(ECO_BASE_DEF_MD5)"; \
	    exit 1; \
	  fi

ifeq ($(ECO),1)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

BASE_FLOW   := $(BASE_BUILD)/flow
BASE_FINAL  := $(BASE_FLOW)/final/kiviuq_lzwd
BASE_CHAINS := $(BASE_FLOW)/reports/asap7/kiviuq_lzwd/base/scan_chains.txt
ECO_DIR     := $(BUILD)/patch
ECO_CHAINS  := $(FLOW_DIR)/reports/asap7/kiviuq_lzwd/base/scan_chains.txt

# The stage margins of an ECO layout are those of the base's stages, with
# the ECO's sign-off at the end.
MARGIN_SYNTH    ?= $(BASE_BUILD)/synth/stage_slack.txt
MARGIN_PLACE_DB ?= $(BASE_FLOW)/place/kiviuq_lzwd.odb
MARGIN_CTS_DB   ?= $(BASE_FLOW)/cts/kiviuq_lzwd.odb
MARGIN_GRT_DB   ?= $(BASE_FLOW)/results/asap7/kiviuq_lzwd/base/5_1_grt.odb

ECO_SETUP_MARGIN_PS ?= 10
ECO_HOLD_MARGIN_PS  ?= 5
ECO_EXTRACTOR       ?= openroad
ECO_PORT_BUFFERS    ?=
export ECO_PORT_BUFFERS

$(ECO_DIR)/patch.tcl: $(BASE_FINAL).v $(SYNTH_NETLIST) flow/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py --netlist $(BASE_FINAL).v --synth $(SYNTH_NETLIST) --streams $(STREAMS) \
	  --tcl $@ --table $(ECO_DIR)/patch_cells.txt

$(ECO_DIR)/base.spef: $(BASE_FINAL).def flow/eco_extract.tcl
	mkdir -p $(@D)
	ECO_SPEF=$(abspath $@) ECO_DEF=$(abspath $<) \
	  $(call flow_make,$(ECO_EXTRACTOR)) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run > $(@D)/base_extract.log 2>&1 \
	  || { tail -20 $(@D)/base_extract.log; exit 1; }

# One round of flow/eco_reverse.tcl: $(call eco_round,ROUND,IN_DB,SPEF)
eco_round = ECO_ROUND=$(1) ECO_IN_DB=$(abspath $(2)) ECO_OUT_DB=$(abspath $(FLOW_RESULTS))/5_route.odb \
  ECO_SPEF=$(abspath $(3)) ECO_PATCH_TCL=$(abspath $(ECO_DIR))/patch.tcl ECO_CELLS=$(abspath $(ECO_DIR))/cells.txt \
  ECO_CHAINS_IN=$(abspath $(BASE_CHAINS)) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS)) \
  ECO_SHARED=$(abspath $(ECO_DIR))/shared_nets.txt ECO_SIBLINGS=$(abspath $(ECO_DIR))/siblings.txt \
  ECO_REPORT=$(abspath $(ECO_DIR))/$(1).txt ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
  $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/eco_reverse.tcl) run > $(ECO_DIR)/$(1).log 2>&1 \
  || { tail -30 $(ECO_DIR)/$(1).log; exit 1; }

# Patch round: edits, scan, clock, legalization, design and hold repair,
# incremental routing. Saved as the ECO's routed stage.
$(FLOW_DIR)/route/kiviuq_lzwd.odb: $(BASE_FINAL).odb $(BASE_FINAL).sdc $(BASE_CHAINS) $(ECO_DIR)/patch.tcl \
                                    $(ECO_DIR)/base.spef flow/eco_reverse.tcl flow/clock_cells.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW_RESULTS) $(dir $(ECO_CHAINS))
	cp $(BASE_FLOW)/outline.txt $(BASE_FLOW)/macros.txt $(FLOW_DIR)/
	cp $(BASE_FINAL).sdc $(FLOW_RESULTS)/5_route.sdc
	@date +%s > $(ECO_DIR)/start_time.txt
	$(call eco_round,patch,$(BASE_FINAL).odb,$(ECO_DIR)/base.spef)
	$(call save_stage,route,5_route,5_route)

$(FLOW_DIR)/route/kiviuq_lzwd.def: $(FLOW_DIR)/route/kiviuq_lzwd.odb

# Repair round: setup and hold of the patch on the extraction of the
# patched layout, as the release flow's hold ECO extracts. Saved as the
# ECO's eco stage, which the final stage takes.
$(FLOW_DIR)/eco/kiviuq_lzwd.odb: $(FLOW_DIR)/route/kiviuq_lzwd.odb $(FLOW_DIR)/route/kiviuq_lzwd.def \
                                  flow/eco_extract.tcl flow/eco_reverse.tcl flow/clock_cells.tcl
	mkdir -p $(@D)
	ECO_SPEF=$(abspath $(@D))/route.spef ECO_DEF=$(abspath $(FLOW_DIR)/route/kiviuq_lzwd.def) \
	  $(call flow_make,$(ECO_EXTRACTOR)) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	$(call eco_round,repair,$(FLOW_DIR)/route/kiviuq_lzwd.odb,$(@D)/route.spef)
	$(call save_stage,eco,5_route,5_route)
	@echo "ECO run time to the repaired layout: $$(( $$(date +%s) - $$(cat $(ECO_DIR)/start_time.txt) )) s" \
	  | tee $(ECO_DIR)/run_time.txt

$(FLOW_DIR)/eco/kiviuq_lzwd.def: $(FLOW_DIR)/eco/kiviuq_lzwd.odb

# Worst setup and hold path through the patch's cells at the slow and the
# fast corner, on sign-off's extraction of each, one session a corner
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	@for corner in SS FF; do \
	  libs="$(SLOW_LIB_FILES)"; [ $$corner = FF ] && libs="$(FAST_LIB_FILES)"; \
	  ECO_PATHS_DB=$(FLOW_DIR)/final/kiviuq_lzwd.odb ECO_PATHS_LIBS="$$libs" ECO_PATHS_SDC=$(FLOW_SDC) \
	  ECO_PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef ECO_PATHS_CELLS=$(ECO_DIR)/cells.txt \
	  ECO_PATHS_CORNER=$$corner ECO_PATHS_OUT=$(ECO_DIR)/paths/$$corner.txt \
	    $(PNR_EXE) -no_init -exit -threads $(TIMING_THREADS) scripts/eco_paths.tcl \
	    > $(ECO_DIR)/paths/$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/paths/$$corner.log; exit 1; }; \
	done
	@cat $(ECO_DIR)/paths/SS.txt $(ECO_DIR)/paths/FF.txt

# The final layout's picture with the patch's cells circled
$(FLOW_DIR)/final/kiviuq_lzwd_patch.png: $(FLOW_DIR)/final/kiviuq_lzwd.def $(FLOW_DIR)/final/kiviuq_lzwd.png \
                                          $(FLOW_DIR)/eco/kiviuq_lzwd.odb flow/eco_picture.tcl flow/eco_marks.py
	STAGE_DEF=$(abspath $<) STAGE_MARK=$(abspath $(ECO_DIR))/cells.txt STAGE_PNG=$(abspath $(ECO_DIR))/patch_layer.png \
	  QT_QPA_PLATFORM=offscreen $(call flow_make,$(FLOW_VIEWER)) RUN_SCRIPT=$(abspath flow/eco_picture.tcl) run \
	  > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	$(PYTHON) flow/eco_marks.py --def $< --cells $(ECO_DIR)/cells.txt --layer $(ECO_DIR)/patch_layer.png \
	  --picture $(FLOW_DIR)/final/kiviuq_lzwd.png --output $@ --convert $(IMAGE_CONVERT)

endif

# ----------------------------------------------------------------------------
# Patched RTL at other stream counts
# ----------------------------------------------------------------------------

# The layout stays at seven streams. The patched RTL is synthesized at each
# count in STREAMS_SYNTH into a folder of its own, and each netlist is
# proved equal to the RTL at that count.
STREAMS_SYNTH ?= 5 8

.PHONY: synth-streams

synth-streams: eco-source
	@for streams in $(STREAMS_SYNTH); do \
	  $(MAKE) --no-print-directory synth equiv ECO=1 STREAMS=$$streams \
	    SYNTH_DIR=build/$(GRADE)/eco/streams_$$streams/synth || exit 1; \
	done
