# ============================================================================
# views.tcl  Hand-off views of the final layout
# ============================================================================

# VIEWS_STEP picks the session: "extract" writes the SPEF, "abstract" the
# LEF, a corner (slow, typical or fast) that corner's timing model, and a
# mode (func or shift) that mode's constraints. Each corner gets a session
# of its own, because with several loaded the fast model takes the slow
# clock-to-output and hides hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl

set step  $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# This session runs in OpenROAD from the final DEF, with the platform's via
# resistance on the cut layers, so that the views time on the same
# extraction as sign-off. On the run 07 layout the router's own extraction
# read net capacitance about 20% higher, and put the port arcs of the
# models up to 12.5 ps off sign-off's flat timing.
if { $step eq "extract" } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)

  set tech [ord::get_db_tech]
  set rc [open $::env(SET_RC_TCL)]
  foreach line [split [read $rc] "\n"] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm] } {
      [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $rc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/kiviuq_lzwd.spef
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if { $step eq "abstract" } {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $views/kiviuq_lzwd.lef
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written as sign-off reads them, with the port drivers, on the slow
# corner's wires so that the port budgets take the routed clock arrival.
if { $step in {func shift} } {
  read_spef $views/kiviuq_lzwd_slow.spef
  set ::env(SIGNOFF_MODE) $step
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $views/kiviuq_lzwd_$step.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

read_spef $views/kiviuq_lzwd_$step.spef

# Functional mode, without the port drivers, which the model would
# otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $step -library_name kiviuq_lzwd_$step $views/kiviuq_lzwd_$step.lib
