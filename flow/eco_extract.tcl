# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ============================================================================

# The extraction runs in OpenROAD from the routed DEF, with the platform's
# cut resistance on the via layers, so that the ECO repairs hold on the
# same parasitics as sign-off. The router's own extraction gives the cuts
# above V1 almost no resistance and read fast-corner hold about 8 ps above
# sign-off on run 07.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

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
write_spef $::env(ECO_SPEF)
