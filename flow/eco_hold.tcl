# ============================================================================
# eco_hold.tcl  Hold repair on the routed database
# ============================================================================

# The pre-route repair works from estimated wires. Extraction of the routed
# block reads a few scan and macro-input hops at the fast corner up to 10 ps
# below those estimates, so the last hold misses are repaired here, on the
# extracted parasitics, and only the touched nets are routed again.
# Repair works in the sign-off's functional mode, whose hold checks include
# the scan inputs of every flop, at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# The cell lists hold here too: the flow's steps set them, a run script
# does not.
set_dont_use $::env(DONT_USE_CELLS)
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(ECO_SPEF)
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-28s %10s" "hold WNS before (ps)" \
  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]

# Cells and places before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
detailed_placement

# Nets of new or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || $before($name) ne [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "%-28s %10d" "nets routed again" [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source [file join [file dirname [info script]] clock_cells.tcl]
check_clock_cells "hold repair on the routed database"

puts $report [format "%-28s %10d" "cells after" [llength [$block getInsts]]]
puts $report [format "%-28s %10s" "hold WNS after routing (ps)" \
  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
