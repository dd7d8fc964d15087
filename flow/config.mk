# ============================================================================
# config.mk  Layout flow settings of the block
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kiviuq_lzwd
export DESIGN_NICKNAME = kiviuq_lzwd
export PLATFORM        = asap7
export STREAMS

# The stream count comes from the project's Makefile, which holds its one
# default.
ifndef STREAMS
$(error STREAMS is not set: run the layout through the project's Makefile)
endif

# So does the speed grade, whose own settings come last in this file.
ifndef GRADE
$(error GRADE is not set: run the layout through the project's Makefile)
endif

export FLOW_NETLIST        ?= $(BUILD_DIR)/synth/kiviuq_lzwd.v
export FLOW_SDC            ?= $(PROJECT_DIR)/constraints/kiviuq_lzwd.sdc
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(FLOW_SDC)

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Cells, macros, corners and wires
# ----------------------------------------------------------------------------

TECH_CELLS ?= $(BUILD_DIR)/tech/cells.mk
include $(TECH_CELLS)

# The block's own removal, on top of the kit set-up's. The scan swap
# converts DFFHQN flops only, and the positive-edge DFFHQx4 has no scan
# twin, so it is kept out of synthesis and repair.
BLOCK_DONT_USE_CELLS  = DFFHQx4_ASAP7_75t_*
BLOCK_DONT_USE_REASON = no scan twin for the scan swap

# LVT first, so that taps, fill, ties and hold buffers come from LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(MACRO_LEF_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)

export LAYER_PARASITICS_FILE ?= $(PROJECT_DIR)/flow/layer_rc.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze. It was computed from the first seven-stream
# synthesis for 52% utilization at 1.5:1 (build/flow/outline.txt), and the
# floorplan hook now takes it as it is.
export DIE_AREA            = 0.000 0.000 438.102 293.490
export CORE_AREA           = 2.160 2.160 435.942 291.330
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT      = 1.5
export CORE_MARGIN         = 2.16

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl

export DICT_MACRO        = fakeram7_2048x39
export STACK_MACRO       = fakeram_256x128
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL     = 18
export MACRO_CHANNEL_MIN = 8
export MACRO_BACK_GAP    = 2
export ROW_MIN_LENGTH    = 14
export STACK_BAND_MIN    = 98
export STACK_MOUTH_DEPTH = 10
export STACK_MOUTH_FLARE = 6
# Arrangement of the stack row (flow/macros.tcl): east, split or west. The
# packer's slot in the split row is this many row channels wide. The west
# row ends this far (um) west of the core clock's entry, and the split row
# must start as far east of it, which leaves the 16 sideband ports 0.4 um
# each and 4 um at both ends.
export STACK_PLAN          ?= split
export STACK_SLOT_CHANNELS ?= 2
export STACK_ENTRY_CLEAR   ?= 15

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# At 0.62 the placer packed the band between the stacks and the dictionary
# row to the target, and global route left single M2 edges a track over
# their adjusted capacity there. 0.58 lies closer to the 54% utilization.
export PLACE_DENSITY          = 0.58
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair after the tree runs in the hook, once the constraints have been
# read again against the built tree. CTS_BUF_LIST comes from the cell lists.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_finish.tcl

# The core_clk unit gates are held within this radius (um) of the entry.
# fab_clk gates beyond it start the tree there.
export CTS_GATE_RADIUS        = 40

# Macro clock buffers. Every fakeram input needs 50 ps of hold, so the
# macros are clocked ahead of their address registers, which saved over
# half of the hold buffers at the macro pins.
export CTS_MACRO_LEAD_PS      = 50
export CTS_MACRO_TRIALS       = 6

# Macro clock feeds from the trunk. Stage and buffer delays are the slow
# corner's, as timed on this block's feeds after the tree.
export CTS_MACRO_FEED_BUF     = BUFx12f_ASAP7_75t_L
export CTS_MACRO_STEP         = 110
export CTS_MACRO_SPINE_GAP    = 5
export CTS_MACRO_STAGE_PS     = 42
export CTS_MACRO_BUFFER_PS    = 65
export CTS_MACRO_TOLERANCE_PS = 15
export CTS_MACRO_REPEATER_UM  = 60

# Repair aims this far above zero hold. On trial layout 08a, 99.5% of the
# endpoints within 50 ps of zero read at most 16.1 ps less after extraction
# than the global-route estimate showed (make check-hold-estimate), and the
# hold ECO on the extracted routed database repairs the rest.
export HOLD_SLACK_MARGIN      = 17

# Global-route repair aims at the global-route estimate's own error, the
# 16.1 ps above, since the clock-tree stage has already padded to 17 ps.
export GRT_HOLD_MARGIN_PS     = 16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_margin.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_finish.tcl

# Long nets on late paths get their layers before global routing. On run
# 08 the detailed router put 47 to 69% of the wire of nets over 80 um with
# under 300 ps of slack at the clock-tree stage on M6 and M7, where global
# routing had put 35 to 54% (record 09, section 2).
export LATE_NET_SLACK_PS      = 300
export LATE_NET_LONG_UM       = 80
export LATE_NET_MEDIUM_UM     = 40
export LATE_NET_MAX_FANOUT    = 8
export LATE_NET_LONG_LAYERS   = M6-M7
export LATE_NET_MEDIUM_LAYERS = M4-M7
# The long late nets keep double spacing. On trial 10i (split row) that
# left global route without overflow and 5 of the 1,000 worst setup paths
# outside the layer table's 5%, where no spacing left 77 (10g).
export LATE_NET_SPACING      ?= *2
export LATE_NET_SPACING_CLASSES ?= long
export LATE_NET_SPACING_COUNT ?= 0
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Settings in which the grades differ, over those above
include $(PROJECT_DIR)/flow/grade_$(GRADE).mk
