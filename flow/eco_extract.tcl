# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ============================================================================

# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database it works on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
