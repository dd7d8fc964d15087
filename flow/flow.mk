# ============================================================================
# flow.mk  Layout stages of the block
# ============================================================================

BUILD   ?= build

FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/kiviuq_lzwd.v
FLOW_SDC     ?= constraints/kiviuq_lzwd.sdc
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/kiviuq_lzwd/base
FLOW_LOGS    := $(FLOW_DIR)/logs/asap7/kiviuq_lzwd/base
FLOW_VIEWER  ?= openroad
IMAGE_CONVERT ?= convert
PYTHON       ?= python3

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
                     flow/taps.tcl flow/pdn.tcl flow/clock_cells.tcl
FLOW_SETTINGS     := flow/config.mk flow/grade_$(GRADE).mk

# The router's executable comes from the tool include, which names it.
ifndef PNR_EXE
$(error PNR_EXE is not set: the tool include must name the place-and-route executable)
endif

# Every stage runs through the flow's do- targets, so that the rules below
# decide what is stale. The copied netlist and constraints are marked old,
# or the flow would resynthesize.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  BUILD_DIR=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(1) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  STREAMS=$(STREAMS) \
  GRADE=$(GRADE) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc
FLOW_MAKE = $(call flow_make,$(PNR_EXE))

# A stage's database and its DEF, for sign-off and pictures
define save_stage
	mkdir -p $(FLOW_DIR)/$(1)
	cp $(FLOW_RESULTS)/$(2).odb $(FLOW_DIR)/$(1)/kiviuq_lzwd.odb
	cp $(FLOW_RESULTS)/$(3).sdc $(FLOW_DIR)/$(1)/kiviuq_lzwd.sdc
	STAGE_DB=$(FLOW_DIR)/$(1)/kiviuq_lzwd.odb STAGE_DEF=$(FLOW_DIR)/$(1)/kiviuq_lzwd.def \
	  $(PNR_EXE) -no_init -exit flow/save_def.tcl > $(FLOW_DIR)/$(1)/save_def.log 2>&1
endef

.PHONY: floorplan place cts grt route eco final views picture check-floorplan check-place

floorplan: $(FLOW_DIR)/floorplan/kiviuq_lzwd.def
place: $(FLOW_DIR)/place/kiviuq_lzwd.def $(FLOW_DIR)/place/report.txt $(FLOW_DIR)/place/kiviuq_lzwd.png
cts:   $(FLOW_DIR)/cts/kiviuq_lzwd.def $(FLOW_DIR)/cts/report.txt $(FLOW_DIR)/cts/macro_clocks.txt
grt:   $(FLOW_DIR)/grt/kiviuq_lzwd.def $(FLOW_DIR)/grt/report.txt
route: $(FLOW_DIR)/route/kiviuq_lzwd.def $(FLOW_DIR)/route/report.txt
eco: $(FLOW_DIR)/eco/kiviuq_lzwd.def
ifeq ($(ECO),1)
final: $(addprefix $(FLOW_DIR)/final/kiviuq_lzwd.,odb def v sdc gds png) $(FLOW_DIR)/final/report.txt \
       $(FLOW_DIR)/final/kiviuq_lzwd_patch.png
else
final: $(addprefix $(FLOW_DIR)/final/kiviuq_lzwd.,odb def v sdc gds png) $(FLOW_DIR)/final/report.txt \
       $(foreach stage,place cts grt route,$(FLOW_DIR)/$(stage)/report.txt) $(FLOW_DIR)/cts/macro_clocks.txt
endif

# The stages up to the hold ECO build the release layout. With ECO=1,
# flow/eco.mk gives the routed and repaired stages in their place.
ifneq ($(ECO),1)

# ----------------------------------------------------------------------------
# Netlist in
# ----------------------------------------------------------------------------

$(FLOW_DIR)/synth/kiviuq_lzwd.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS)
	mkdir -p $(FLOW_RESULTS) $(@D)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Floorplan: outline, scan flops, macros, pins, taps, power grid
# ----------------------------------------------------------------------------

$(FLOW_DIR)/floorplan/kiviuq_lzwd.odb: $(FLOW_DIR)/synth/kiviuq_lzwd.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW_MAKE) do-floorplan
	$(call save_stage,floorplan,2_floorplan,2_floorplan)

$(FLOW_DIR)/floorplan/kiviuq_lzwd.def: $(FLOW_DIR)/floorplan/kiviuq_lzwd.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_repair.tcl flow/margins.tcl flow/margins.mk flow/clock_cells.tcl

$(FLOW_DIR)/place/kiviuq_lzwd.odb: $(FLOW_DIR)/floorplan/kiviuq_lzwd.odb $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place
	$(call save_stage,place,3_place,3_place)

$(FLOW_DIR)/place/kiviuq_lzwd.def: $(FLOW_DIR)/place/kiviuq_lzwd.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl flow/port_budgets.tcl flow/margins.tcl flow/margins.mk flow/layer_rc.tcl \
               flow/clock_cells.tcl

$(FLOW_DIR)/cts/kiviuq_lzwd.odb: $(FLOW_DIR)/place/kiviuq_lzwd.odb $(CTS_SCRIPTS)
	$(FLOW_MAKE) do-cts
	$(call save_stage,cts,4_cts,4_cts)

$(FLOW_DIR)/cts/kiviuq_lzwd.def: $(FLOW_DIR)/cts/kiviuq_lzwd.odb

$(FLOW_DIR)/cts/macro_clocks.txt: $(FLOW_DIR)/cts/kiviuq_lzwd.odb flow/clock_report.tcl
	STAGE_REPORTS=$(abspath $(@D)) $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/clock_report.tcl) run \
	  > $(@D)/clock_report.log 2>&1 || { tail -20 $(@D)/clock_report.log; exit 1; }

# ----------------------------------------------------------------------------
# Global and detailed route, fill
# ----------------------------------------------------------------------------

$(FLOW_DIR)/grt/kiviuq_lzwd.odb: $(FLOW_DIR)/cts/kiviuq_lzwd.odb flow/route_margin.tcl flow/port_budgets.tcl flow/late_nets.tcl \
                                  tools/net_layers.tcl flow/margins.tcl flow/margins.mk flow/grt_finish.tcl flow/clock_cells.tcl
	$(FLOW_MAKE) do-5_1_grt
	$(call save_stage,grt,5_1_grt,5_1_grt)

$(FLOW_DIR)/grt/kiviuq_lzwd.def: $(FLOW_DIR)/grt/kiviuq_lzwd.odb

$(FLOW_DIR)/route/kiviuq_lzwd.odb: $(FLOW_DIR)/grt/kiviuq_lzwd.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,route,5_route,5_route)

$(FLOW_DIR)/route/kiviuq_lzwd.def: $(FLOW_DIR)/route/kiviuq_lzwd.odb

# ----------------------------------------------------------------------------
# Hold ECO on the routed database
# ----------------------------------------------------------------------------

# It starts from the saved routed database each time, extracts it in one
# session and repairs hold on that extraction in another.
ECO_HOLD_MARGIN_PS ?= 5
ECO_EXTRACTOR      ?= openroad

$(FLOW_DIR)/eco/kiviuq_lzwd.odb: $(FLOW_DIR)/route/kiviuq_lzwd.odb $(FLOW_DIR)/route/kiviuq_lzwd.def \
                                  flow/eco_extract.tcl flow/eco_hold.tcl flow/clock_cells.tcl
	mkdir -p $(@D)
	cp $(FLOW_DIR)/route/kiviuq_lzwd.odb $(FLOW_RESULTS)/5_route.odb
	ECO_SPEF=$(abspath $(@D))/route.spef ECO_DEF=$(abspath $(FLOW_DIR)/route/kiviuq_lzwd.def) \
	  $(call flow_make,$(ECO_EXTRACTOR)) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	ECO_SPEF=$(abspath $(@D))/route.spef ECO_REPORT=$(abspath $(@D))/eco.txt \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/eco_hold.tcl) run > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(call save_stage,eco,5_route,5_route)

$(FLOW_DIR)/eco/kiviuq_lzwd.def: $(FLOW_DIR)/eco/kiviuq_lzwd.odb

endif

# ----------------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------------

# The final DEF is the flow's own, written without routing obstructions,
# and the GDS is streamed from it with the platform's layer map.
FINAL_FILES := odb def v sdc gds

$(FLOW_DIR)/final/kiviuq_lzwd.odb: $(FLOW_DIR)/eco/kiviuq_lzwd.odb flow/final_rc.tcl
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	mkdir -p $(@D)
	for kind in $(FINAL_FILES); do \
	  cp $(FLOW_RESULTS)/6_final.$$kind $(@D)/kiviuq_lzwd.$$kind || exit 1; \
	done

$(addprefix $(FLOW_DIR)/final/kiviuq_lzwd.,def v sdc gds): $(FLOW_DIR)/final/kiviuq_lzwd.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR       := $(BUILD)/views
VIEWS_DB        := $(FLOW_DIR)/final/kiviuq_lzwd.odb
VIEWS_DEF       := $(FLOW_DIR)/final/kiviuq_lzwd.def
VIEWS_CORNERS   := slow typical fast
VIEWS_MODES     := func shift
VIEWS_EXTRACTOR ?= openroad

VIEW_FILES := $(addprefix $(VIEWS_DIR)/kiviuq_lzwd,.lef .gds .v \
                $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

views: $(VIEW_FILES)

# One session of flow/views.tcl: $(call views_session,STEP,CORNER,EXECUTABLE)
define views_session
	@mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(abspath $(VIEWS_DB)) \
	  VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
	  $(call flow_make,$(3)) NUM_CORES=$(THREADS) CORNERS=$(2) RUN_SCRIPT=$(abspath flow/views.tcl) run \
	  > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

# The LEF and Liberty views are committed, so each starts with the same
# comment whenever it is rebuilt, in place of the writer's stamp: no date,
# only the database it came from.
VIEWS_ORIGIN = Generated by make views from the final layout, $(VIEWS_DB) (6_final.odb). Do not edit.

$(VIEWS_DIR)/kiviuq_lzwd.spef: $(VIEWS_DEF) flow/views.tcl
	$(call views_session,extract,slow,$(VIEWS_EXTRACTOR))

# The kit's extraction rules hold one model, so every corner takes the same
# parasitics.
$(VIEWS_DIR)/kiviuq_lzwd_%.spef: $(VIEWS_DIR)/kiviuq_lzwd.spef
	cp $< $@

$(VIEWS_DIR)/kiviuq_lzwd_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/kiviuq_lzwd_%.spef $(FLOW_SDC) flow/views.tcl
	$(call views_session,$*,$*,$(PNR_EXE))
	sed -i -e '1i /* $(VIEWS_ORIGIN) */' -e '1{/generated-by/d}' $@

$(VIEWS_DIR)/kiviuq_lzwd.lef: $(VIEWS_DB) flow/views.tcl
	$(call views_session,abstract,slow,$(PNR_EXE))
	sed -i -e '1i # $(VIEWS_ORIGIN)' -e '1{/generated-by/d}' $@

$(VIEWS_DIR)/kiviuq_lzwd_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/kiviuq_lzwd_slow.spef $(FLOW_SDC) flow/views.tcl
	$(call views_session,$*,slow,$(PNR_EXE))

$(VIEWS_DIR)/kiviuq_lzwd.gds $(VIEWS_DIR)/kiviuq_lzwd.v: $(VIEWS_DIR)/kiviuq_lzwd.%: $(FLOW_DIR)/final/kiviuq_lzwd.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Timing in the flow's own constraints and in both sign-off modes, routing
# figures, and the run time of each flow step behind the stage
REPORT_MODES := flow func shift

$(FLOW_DIR)/place/report.txt: STAGE_DB   = 3_place.odb
$(FLOW_DIR)/place/report.txt: STAGE_LOGS = 1_synth 2_* 3_*
$(FLOW_DIR)/cts/report.txt:   STAGE_DB   = 4_cts.odb
$(FLOW_DIR)/cts/report.txt:   STAGE_LOGS = 4_*
$(FLOW_DIR)/grt/report.txt:   STAGE_DB   = 5_1_grt.odb
$(FLOW_DIR)/grt/report.txt:   STAGE_LOGS = 5_1_*
$(FLOW_DIR)/route/report.txt: STAGE_DB   = 5_route.odb
$(FLOW_DIR)/route/report.txt: STAGE_LOGS = 5_2_* 5_3_*
$(FLOW_DIR)/final/report.txt: STAGE_DB   = 6_final.odb
$(FLOW_DIR)/final/report.txt: STAGE_LOGS = 6_*

$(FLOW_DIR)/%/report.txt: $(FLOW_DIR)/%/kiviuq_lzwd.odb $(FLOW_SDC) flow/stage_report.tcl \
                          flow/route_figures.py scripts/paths_by_unit.py
	for mode in $(REPORT_MODES); do \
	  STAGE_NAME=$* STAGE_DB=$(STAGE_DB) STAGE_MODE=$$mode \
	  STAGE_REPORTS=$(abspath $(@D)) \
	    $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/stage_report.tcl) run \
	    > $(@D)/report_$$mode.log 2>&1 || { tail -20 $(@D)/report_$$mode.log; exit 1; }; \
	  $(PYTHON) scripts/paths_by_unit.py $(@D)/paths_$$mode.txt \
	    > $(@D)/paths_by_unit_$$mode.txt || exit 1; \
	done
	for log in $(wildcard $(addprefix $(FLOW_LOGS)/,$(addsuffix .log,$(STAGE_LOGS)))); do \
	  printf '%-26s %s\n' $$(basename $$log .log) \
	    "$$(grep -h 'Elapsed time' $$log | tail -1 | cut -d' ' -f3 | cut -d'[' -f1)"; \
	done > $(@D)/stage_times.txt
	$(PYTHON) flow/route_figures.py --stage $* --logs $(FLOW_LOGS) --results $(FLOW_RESULTS) \
	  --reports $(FLOW_DIR)/reports/asap7/kiviuq_lzwd/base $(if $(filter 1,$(ECO)),--eco $(ECO_DIR)) \
	  > $(@D)/route_figures.txt
	{ for mode in $(REPORT_MODES); do cat $(@D)/summary_$$mode.txt; echo; done; \
	  cat $(@D)/route_figures.txt; echo; \
	  echo "Run time by step (min:s)"; echo; cat $(@D)/stage_times.txt; \
	  for mode in $(REPORT_MODES); do echo; echo "Mode $$mode"; echo; \
	    cat $(@D)/paths_by_unit_$$mode.txt; done; } > $@

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

%/kiviuq_lzwd.png: %/kiviuq_lzwd.def flow/picture.tcl
	STAGE_DEF=$(abspath $<) STAGE_PNG=$(abspath $@) STAGE_PNG_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(call flow_make,$(FLOW_VIEWER)) RUN_SCRIPT=$(abspath flow/picture.tcl) run \
	  > $*/picture.log 2>&1
	$(IMAGE_CONVERT) $@.cells.png -resize 800x $@.pins.png -compose lighten -composite $@
	rm $@.cells.png $@.pins.png

picture: $(FLOW_DIR)/place/kiviuq_lzwd.png

check-place: $(FLOW_DIR)/place/kiviuq_lzwd.odb
	for mode in $(REPORT_MODES); do \
	  STAGE_MODE=$$mode STAGE_REPORTS=$(abspath $(FLOW_DIR)/place) \
	    $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/check_place.tcl) run \
	    > $(FLOW_DIR)/place/check_place_$$mode.log 2>&1 \
	    || { grep -A30 '^FAIL' $(FLOW_DIR)/place/check_place_$$mode.log | head -40; exit 1; }; \
	  grep 'Placement checks passed' $(FLOW_DIR)/place/check_place_$$mode.log; \
	done

check-floorplan: $(FLOW_DIR)/place/kiviuq_lzwd.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --streams $(STREAMS) \
	  --outline $(FLOW_DIR)/outline.txt --lef-dir $(FLOW_HOME)/platforms/asap7/lef
