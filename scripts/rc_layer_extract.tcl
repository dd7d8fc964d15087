# ============================================================================
# rc_layer_extract.tcl  Extraction of a routed block one layer at a time
# ============================================================================

# Runs in OpenROAD on the routed DEF, with the platform's cut resistance on
# the via layers, as sign-off extracts.
foreach name {RC_DEF RC_OUT RC_PROBES RC_RULES TECH_LEF SC_LEF SET_RC_TCL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_layer_extract.tcl: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Cut resistance of the platform, ohm
set tech [ord::get_db_tech]
set cuts {}
set stream [open $::env(SET_RC_TCL)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(V[1-6])\s+-resistance\s+(\S+)} $line -> via kohm] } {
    dict set cuts $via [expr {$kohm * 1000.0}]
  }
}
close $stream
if { [dict size $cuts] != 6 } {
  error "rc_layer_extract.tcl: $::env(SET_RC_TCL) does not give V1 to V6"
}

# A metal probe keeps one layer's rules and no cut resistance. A via probe
# keeps only that via layer's resistance, on rules with every metal layer
# negligible. The probe "full" is the extraction as sign-off runs it. The
# extraction keeps the cut resistance of its first run in a session, so a
# session may hold several metal probes but only one via probe.
foreach probe $::env(RC_PROBES) {
  if { $probe eq "full" } {
    set rules $::env(RC_RULES)
  } elseif { [string match V* $probe] } {
    set rules $::env(RC_OUT)/rules/cuts.rules
  } else {
    set rules $::env(RC_OUT)/rules/$probe.rules
  }
  if { ![file readable $rules] } {
    error "rc_layer_extract.tcl: cannot read $rules"
  }
  # A resistance of 0 is not taken and would leave the last probe's value,
  # so cuts left out get a negligible one.
  dict for {via ohms} $cuts {
    set value 1e-6
    if { $probe eq "full" || $probe eq $via } {
      set value $ohms
    }
    [$tech findLayer $via] setResistance $value
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RC_OUT)/layer_$probe.spef
  puts "rc_layer_extract.tcl: probe $probe done"
}
