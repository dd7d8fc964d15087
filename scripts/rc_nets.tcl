# ============================================================================
# rc_nets.tcl  Global-route side of chosen nets
# ============================================================================

foreach name {RN_DB RN_LIBS RN_LAYER_RC RN_NETS RN_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_nets.tcl: $name is not set"
  }
}
foreach path [concat $::env(RN_DB) $::env(RN_LIBS) $::env(RN_LAYER_RC) \
                [expr {$::env(RN_NETS) eq "all" ? {} : $::env(RN_NETS)}]] {
  if { ![file readable $path] } {
    error "rc_nets.tcl: cannot read $path"
  }
}

define_corners slow
foreach library $::env(RN_LIBS) {
  read_liberty -corner slow $library
}
read_db $::env(RN_DB)
if { ![grt::have_routes] } {
  error "rc_nets.tcl: $::env(RN_DB) holds no global routes"
}

set out $::env(RN_OUT)
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RN_NETS = all takes every signal net, for the population figures.
set nets {}
set all_nets [expr {$::env(RN_NETS) eq "all"}]
if { $all_nets } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
      lappend nets [$net getName]
    }
  }
  set file [open /dev/null]
} else {
  set file [open $::env(RN_NETS)]
}
foreach line [split [read $file] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set name [lindex $line 0]
  if { [$block findNet $name] eq "NULL" } {
    error "rc_nets.tcl: no net $name in $::env(RN_DB)"
  }
  lappend nets $name
}
close $file

proc write_loads {tag} {
  global nets out all_nets
  set corner [sta::cmd_corner]
  set stream [open $out/estimate_$tag.txt w]
  if { $all_nets } {
    foreach net [get_nets *] {
      puts $stream [format "%s %.6f" [get_full_name $net] [expr {[$net wire_capacitance $corner max] * 1e15}]]
    }
  } else {
    foreach name $nets {
      set net [get_nets [string map {[ \\[ ] \\]} $name]]
      puts $stream [format "%s %.6f" $name [expr {[$net wire_capacitance $corner max] * 1e15}]]
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Lengths and vias
# ----------------------------------------------------------------------------

if { !$all_nets } {
  report_wire_length -net $nets -global_route -detailed_route -verbose -file $out/wire_length.txt
}

set stream [open $out/rules.txt w]
foreach name $nets {
  set rule [[$block findNet $name] getNonDefaultRule]
  puts $stream "$name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
}
close $stream

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

source $::env(RN_LAYER_RC)
estimate_parasitics -global_routing
write_loads table

# The nets with a non-default rule are given one with the layers' own
# widths and spacings, in this session only, to price their rule.
set plain [odb::dbTechNonDefaultRule_create $block rc_nets_plain]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    set layer_rule [odb::dbTechLayerRule_create $plain $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
foreach name $nets {
  set net [$block findNet $name]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule $plain
  }
}
estimate_parasitics -global_routing
write_loads plain_rule

# One layer at 1 fF/um and the others at nothing gives each net the length
# on that layer that the estimate reads. The rule is off here, because the
# estimate scales a ruled net's capacitance.
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach probe $signal_layers {
  foreach layer $signal_layers {
    set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 : 0.0}] -resistance 0.0
  }
  estimate_parasitics -global_routing
  write_loads probe_$probe
}
puts "rc_nets.tcl: [llength $nets] nets written to $out"
