# ============================================================================
# estimate_forecast.tcl  laypnr's estimate forecast from extraction rules
# ============================================================================

# Sourced in place of the layer RC table. laypnr keeps its rule-based
# forecast in force for estimates once set_extraction_rules_file follows
# the table; a table sourced after it would end the forecast again.
foreach name {RT_TABLE RC_RULES} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    error "estimate_forecast.tcl: $name does not name a readable file"
  }
}
source $::env(RT_TABLE)
set_extraction_rules_file $::env(RC_RULES)
