# ============================================================================
# views.tcl  Hand-off views of the final layout
# ============================================================================

# One corner is loaded per session, because with both loaded the fast
# timing model takes the slow clock-to-output and hides hold at the top.
# The constraints are read without the port drivers, which the model would
# otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set views  $::env(VIEWS_DIR)
set corner $::env(CORNERS)
write_timing_model $views/kiviuq_lzwd_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/kiviuq_lzwd.lef
  write_spef $views/kiviuq_lzwd.spef
}
