# ============================================================================
# check_place.tcl  Legality, supplies and constraints of the placed block
# ============================================================================

# Each mode reads the project's constraints in a session of its own, and
# the flow mode also checks placement and supplies.
set mode $::env(STAGE_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if { $mode ne "flow" } {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Placement, macros and supplies
# ----------------------------------------------------------------------------

if { $mode eq "flow" } {
  if { [catch { check_placement -verbose -report_file_name $::env(STAGE_REPORTS)/placement.rpt } message] } {
    lappend faults "placement: $message"
  }

  # Macros fixed, inside the core and never turned
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} } {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "macro [$inst getName] leaves the core"
    }
    if { [$inst getOrient] ni {R0 R180 MX MY} } {
      lappend faults "macro [$inst getName] is turned [$inst getOrient]"
    }
  }

  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      lappend faults "supply $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Timing is updated first, so that only the check's own findings are caught
estimate_parasitics -placement
report_worst_slack -max
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if { [string trim $gaps] ne "" } {
  lappend faults "constraints in $mode mode:\n$gaps"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "FAIL $fault"
}
if { [llength $faults] } {
  utl::error FLW 940 "[llength $faults] placement check(s) failed in $mode mode"
}
puts "Placement checks passed in $mode mode"
