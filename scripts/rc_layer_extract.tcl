# ============================================================================
# rc_layer_extract.tcl  Extraction of a routed block one layer at a time
# ============================================================================

foreach name {RC_DB RC_OUT RC_PROBES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_layer_extract.tcl: $name is not set"
  }
}
if { ![file readable $::env(RC_DB)] } {
  error "rc_layer_extract.tcl: cannot read $::env(RC_DB)"
}

read_db $::env(RC_DB)

# Each probe's rules keep the tables of one metal layer and leave every
# other layer at a negligible value, so that the SPEF holds the resistance
# and capacitance of that layer's wires alone. The probe "cuts" leaves every
# layer negligible, which leaves the cuts and the ways into the pins.
foreach probe $::env(RC_PROBES) {
  set rules $::env(RC_OUT)/rules/$probe.rules
  if { ![file readable $rules] } {
    error "rc_layer_extract.tcl: cannot read $rules"
  }
  define_process_corner -ext_model_index 0 $probe
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RC_OUT)/layer_$probe.spef
}
