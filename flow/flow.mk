# ============================================================================
# flow.mk  Layout stages of the block
# ============================================================================

BUILD   ?= build
STREAMS ?= 6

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
                     flow/taps.tcl flow/pdn.tcl
FLOW_SETTINGS     := flow/config.mk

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

.PHONY: floorplan place cts route final picture check-floorplan check-place

floorplan: $(FLOW_DIR)/floorplan/kiviuq_lzwd.def
place: $(FLOW_DIR)/place/kiviuq_lzwd.def $(FLOW_DIR)/place/report.txt $(FLOW_DIR)/place/kiviuq_lzwd.png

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

PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_repair.tcl flow/margins.tcl

$(FLOW_DIR)/place/kiviuq_lzwd.odb: $(FLOW_DIR)/floorplan/kiviuq_lzwd.odb $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place
	$(call save_stage,place,3_place,3_place)

$(FLOW_DIR)/place/kiviuq_lzwd.def: $(FLOW_DIR)/place/kiviuq_lzwd.odb

# Timing in the flow's own constraints and in both sign-off modes
REPORT_MODES := flow func shift

$(FLOW_DIR)/place/report.txt: $(FLOW_DIR)/place/kiviuq_lzwd.odb $(FLOW_SDC) flow/place_report.tcl \
                              scripts/paths_by_unit.py
	for mode in $(REPORT_MODES); do \
	  STAGE_MODE=$$mode STAGE_REPORTS=$(abspath $(FLOW_DIR)/place) \
	    $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/place_report.tcl) run \
	    > $(FLOW_DIR)/place/report_$$mode.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/paths_by_unit.py $(FLOW_DIR)/place/paths_$$mode.txt \
	    > $(FLOW_DIR)/place/paths_by_unit_$$mode.txt || exit 1; \
	done
	for log in $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log; do \
	  printf '%-26s %s\n' $$(basename $$log .log) \
	    "$$(grep -h 'Elapsed time' $$log | tail -1 | cut -d' ' -f3 | cut -d'[' -f1)"; \
	done > $(FLOW_DIR)/place/stage_times.txt
	{ for mode in $(REPORT_MODES); do cat $(FLOW_DIR)/place/summary_$$mode.txt; echo; done; \
	  echo "Run time by step (min:s)"; echo; cat $(FLOW_DIR)/place/stage_times.txt; \
	  for mode in $(REPORT_MODES); do echo; echo "Mode $$mode"; echo; \
	    cat $(FLOW_DIR)/place/paths_by_unit_$$mode.txt; done; } > $@

# ----------------------------------------------------------------------------
# Clock tree, routing and final reports
# ----------------------------------------------------------------------------

cts: $(FLOW_DIR)/cts/kiviuq_lzwd.def
route: $(FLOW_DIR)/route/kiviuq_lzwd.def
final: $(FLOW_DIR)/final/kiviuq_lzwd.def

$(FLOW_DIR)/cts/kiviuq_lzwd.odb: $(FLOW_DIR)/place/kiviuq_lzwd.odb
	$(FLOW_MAKE) do-cts
	$(call save_stage,cts,4_cts,4_cts)

$(FLOW_DIR)/route/kiviuq_lzwd.odb: $(FLOW_DIR)/cts/kiviuq_lzwd.odb
	$(FLOW_MAKE) do-route
	$(call save_stage,route,5_route,5_route)

$(FLOW_DIR)/final/kiviuq_lzwd.odb: $(FLOW_DIR)/route/kiviuq_lzwd.odb
	$(FLOW_MAKE) do-finish
	$(call save_stage,final,6_final,6_final)

$(FLOW_DIR)/cts/kiviuq_lzwd.def: $(FLOW_DIR)/cts/kiviuq_lzwd.odb
$(FLOW_DIR)/route/kiviuq_lzwd.def: $(FLOW_DIR)/route/kiviuq_lzwd.odb
$(FLOW_DIR)/final/kiviuq_lzwd.def: $(FLOW_DIR)/final/kiviuq_lzwd.odb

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
