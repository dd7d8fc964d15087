# ============================================================================
# rc_correlation.tcl  Worst setup paths and net loads, one side
# ============================================================================

# The estimate and the extraction are timed in separate sessions, because
# read_spef leaves a net that the file lacks with its estimate.

foreach name {RC_SIDE RC_DB RC_OUT RC_LIBS RC_SDC RC_MODE RC_LAYER_RC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_correlation.tcl: $name is not set"
  }
}
if { $::env(RC_SIDE) ni {estimate extracted} } {
  error "rc_correlation.tcl: RC_SIDE must be estimate or extracted, not $::env(RC_SIDE)"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach path [concat $::env(RC_DB) $::env(RC_LIBS) $::env(RC_SDC) $::env(RC_LAYER_RC)] {
  if { ![file readable $path] } {
    error "rc_correlation.tcl: cannot read $path"
  }
}

define_corners slow
foreach library $::env(RC_LIBS) {
  read_liberty -corner slow $library
}
read_db $::env(RC_DB)

set ::env(SIGNOFF_MODE) $::env(RC_MODE)
read_sdc $::env(RC_SDC)

# A database without a clock tree is timed with ideal clocks, because its
# unbuffered clock nets would swamp every path.
if { ![info exists ::env(RC_CLOCKS)] || $::env(RC_CLOCKS) eq "" } {
  set ::env(RC_CLOCKS) propagated
}
if { $::env(RC_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
} elseif { $::env(RC_CLOCKS) ne "ideal" } {
  error "rc_correlation.tcl: RC_CLOCKS must be propagated or ideal, not $::env(RC_CLOCKS)"
}

source $::env(RC_LAYER_RC)

# The constraints run in this scope and may use any name, so the settings
# are taken only once they are read.
set side $::env(RC_SIDE)
set out  $::env(RC_OUT)
file mkdir $out
set inputs [open $out/inputs_$side.txt w]
puts $inputs "database $::env(RC_DB)"
puts $inputs "constraints $::env(RC_SDC) mode $::env(RC_MODE), clocks $::env(RC_CLOCKS)"
puts $inputs "layer table $::env(RC_LAYER_RC)"
close $inputs

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if { $side eq "estimate" } {
  # The routed database normally keeps its guides. Without them the block is
  # routed globally again in this session, with the platform's layer
  # adjustment, and the database on disk is left as it was.
  if { ![grt::have_routes] } {
    puts "rc_correlation.tcl: no global routes in the database, routing again"
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} elseif { [info exists ::env(RC_SPEF)] && $::env(RC_SPEF) ne "" } {
  if { ![file readable $::env(RC_SPEF)] } {
    error "rc_correlation.tcl: cannot read $::env(RC_SPEF)"
  }
  set parasitics "SPEF $::env(RC_SPEF)"
  read_spef $::env(RC_SPEF)
  file delete -force $out/extracted.spef
  file link -symbolic $out/extracted.spef [file normalize $::env(RC_SPEF)]
} else {
  if { ![info exists ::env(RC_RULES)] || ![file readable $::env(RC_RULES)] } {
    error "rc_correlation.tcl: RC_RULES does not name a readable rules file"
  }
  set parasitics "extraction with $::env(RC_RULES)"
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
}

set inputs [open $out/inputs_$side.txt a]
puts $inputs "parasitics $parasitics"
close $inputs

# ----------------------------------------------------------------------------
# Net loads
# ----------------------------------------------------------------------------

proc write_net_loads {file_name} {
  set corner [sta::cmd_corner]
  set stream [open $file_name w]
  foreach net [get_nets *] {
    set wire [expr {[$net wire_capacitance $corner max] * 1e15}]
    puts $stream [format "%s %.6f" [get_full_name $net] $wire]
  }
  close $stream
}

write_net_loads $out/nets_$side.txt

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

# The estimate side picks the candidates: the worst path to each endpoint,
# up to RC_CANDIDATES in every path group. The comparer keeps the worst of
# them, so each group must reach past the number that it compares.
set candidates 1500
if { [info exists ::env(RC_CANDIDATES)] && $::env(RC_CANDIDATES) ne "" } {
  set candidates $::env(RC_CANDIDATES)
}

# RC_KEEP_SELECTION = 1 times the paths of a selection already in RC_OUT,
# as the refit's trial tables do.
set keep_selection [expr {[info exists ::env(RC_KEEP_SELECTION)] && $::env(RC_KEEP_SELECTION) eq "1"}]
if { $side eq "estimate" && !$keep_selection } {
  # selection_nets.txt gives each selected path's start and the nets that
  # the path drives, separated by spaces, in the same order, for the
  # comparer's table by path class.
  set selection [open $out/selection.txt w]
  set selection_nets [open $out/selection_nets.txt w]
  foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count $candidates \
                      -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set through {}
    set nets {}
    foreach point [lrange $points 0 end-1] {
      set pin [get_property $point pin]
      set first [expr {$point eq [lindex $points 0]}]
      if { $first || [get_property $pin direction] eq "output" } {
        if { !$first } {
          lappend through [get_full_name $pin]
        }
        set net [get_nets -quiet -of_objects $pin]
        if { [llength $net] == 1 } {
          lappend nets [get_full_name $net]
        }
      }
    }
    puts $selection [list [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]] $through]
    puts $selection_nets [join [concat [list [get_full_name [get_property $path_end startpoint]]] $nets]]
  }
  close $selection
  close $selection_nets
}

if { ![file readable $out/selection.txt] } {
  error "rc_correlation.tcl: no path selection in $out, run the estimate side first"
}

# Each path is timed again from its own pins, so that both sides report
# exactly the same path and not merely the worst one to its endpoint.
proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 1 } {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if { [llength $ports] == 1 } {
    return $ports
  }
  error "rc_correlation.tcl: no single pin or port named $name"
}

set selection [open $out/selection.txt r]
set report $out/paths_$side.rpt
file delete -force $report
set count 0
while { [gets $selection line] >= 0 } {
  lassign $line startpoint endpoint through
  set arguments [list -from [pin_or_port $startpoint] -to [pin_or_port $endpoint]]
  foreach pin $through {
    lappend arguments -through [pin_or_port $pin]
  }
  report_checks -corner slow -path_delay max -format full -digits 3 {*}$arguments >> $report
  incr count
}
close $selection
puts "rc_correlation.tcl: $count paths reported in $report"

# ----------------------------------------------------------------------------
# Layer probes for the refit
# ----------------------------------------------------------------------------

# With one layer at 1 fF/um and the others at nothing, each net's estimated
# wire capacitance is its global-route length on that layer. With one via
# layer at 1 kohm a cut, the estimate's resistance counts its cuts.
set signal_layers {M2 M3 M4 M5 M6 M7}
set via_layers    {V1 V2 V3 V4 V5 V6}
if { $side eq "estimate" && [info exists ::env(RC_PROBE)] && $::env(RC_PROBE) eq "1" } {
  foreach probe [concat $signal_layers $via_layers] {
    foreach layer $signal_layers {
      set unit [expr {$layer eq $probe ? 1.0 : 0.0}]
      set_layer_rc -layer $layer -capacitance $unit -resistance 0.0
    }
    foreach via $via_layers {
      set unit [expr {$via eq $probe ? 1.0 : 0.0}]
      set_layer_rc -via $via -resistance $unit
    }
    if { [string match V* $probe] } {
      estimate_parasitics -global_routing -spef_file $out/probe_$probe.spef
    } else {
      estimate_parasitics -global_routing
      write_net_loads $out/probe_$probe.txt
    }
  }
}
