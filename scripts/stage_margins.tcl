# ============================================================================
# stage_margins.tcl  Setup slack of one stage database
# ============================================================================

foreach name {STAGE_NAME STAGE_DB STAGE_SDC STAGE_LIBS STAGE_LAYER_RC STAGE_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "stage_margins.tcl: $name is not set"
  }
}
if { $::env(STAGE_NAME) ni {place cts grt} } {
  error "stage_margins.tcl: STAGE_NAME must be place, cts or grt, not $::env(STAGE_NAME)"
}
foreach path [concat $::env(STAGE_DB) $::env(STAGE_SDC) $::env(STAGE_LIBS) $::env(STAGE_LAYER_RC)] {
  if { ![file readable $path] } {
    error "stage_margins.tcl: cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

define_corners slow
foreach library $::env(STAGE_LIBS) {
  read_liberty -corner slow $library
}
read_db $::env(STAGE_DB)

# The stage's own constraints, as the flow wrote them beside its database
read_sdc $::env(STAGE_SDC)
if { $::env(STAGE_NAME) ne "place" } {
  set_propagated_clock [all_clocks]
}
source $::env(STAGE_LAYER_RC)

# ----------------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------------

if { $::env(STAGE_NAME) eq "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set report [open $::env(STAGE_OUT) w]
puts $report "stage $::env(STAGE_NAME)"
puts $report "database $::env(STAGE_DB)"
puts $report "constraints $::env(STAGE_SDC)"
puts $report [format "worst_slack_ps %.1f" $worst]
puts $report [format "total_negative_slack_ps %.1f" $total]
close $report
puts [format "stage_margins.tcl: %s worst setup slack %.1f ps at the slow corner" $::env(STAGE_NAME) $worst]
