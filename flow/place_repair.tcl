# ============================================================================
# place_repair.tcl  Setup repair of the placed netlist
# ============================================================================

# Repair aims at the placement guard band, so that the stage's worst slack
# leaves that much for the clock tree and routing.
source [file join [file dirname [info script]] margins.tcl]
use_stage_margin place

estimate_parasitics -placement
repair_timing_helper -setup
